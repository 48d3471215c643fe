define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# A warning while the constraints are read fails the stage. It is usually a name that matches nothing.
# The argument is a list of files, read in order.
proc read_constraints {files} {
  foreach sdc $files {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING [^\]]+\].*$} $log warning]} {
      error "$sdc: $warning"
    }
  }
}
