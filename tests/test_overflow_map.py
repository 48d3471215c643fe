"""overflow_map.py sums a congestion report by place and fails on a report it cannot read."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "overflow_map.py"

LEF = """MACRO ram
  CLASS BLOCK ;
  SIZE 100 BY 20 ;
END ram
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 1 ;
- u_ram ram + FIXED ( 50000 40000 ) N ;
END COMPONENTS
END DESIGN
"""

ENTRY = """violation type: {kind} congestion
\tsrcs: {nets}
\tcomment: capacity:{capacity} usage:{usage} overflow:{overflow}
\tbbox = ({x0:.4f}, {y0:.4f}) - ({x1:.4f}, {y1:.4f}) on Layer -
"""


def run(tmp_path, report):
    (tmp_path / "ram.lef").write_text(LEF)
    (tmp_path / "top.def").write_text(DEF)
    (tmp_path / "report.rpt").write_text(report)
    return subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.rpt"),
                           "--def", str(tmp_path / "top.def"), "--macro", "ram", "--macro-lef", str(tmp_path / "ram.lef"),
                           "--out", str(tmp_path / "map.png")], capture_output=True, text=True)


def test_overflow_is_split_by_place(tmp_path):
    report = (ENTRY.format(kind="Vertical", nets=r"net:u_memory.g_bank\[3\].u_bank.x net:_0001_", capacity=0, usage=3,
                           overflow=3, x0=60, y0=45, x1=67.2, y1=52.2)
              + ENTRY.format(kind="Horizontal", nets="net:g_beam\\[1\\].y", capacity=10, usage=11, overflow=1,
                             x0=10, y0=10, x1=17.2, y1=17.2))
    result = run(tmp_path, report)
    assert result.returncode == 0, result.stderr
    assert "overflow 4: over a macro 3, elsewhere 1" in result.stdout
    assert "bank 3 1, logic 1" in result.stdout
    assert (tmp_path / "map.png").read_bytes().startswith(b"\x89PNG")


def test_unreadable_entry_fails(tmp_path):
    report = ENTRY.format(kind="Vertical", nets="net:a", capacity=0, usage=1, overflow=1, x0=1, y0=1, x1=2, y1=2)
    report += "violation type: Vertical congestion\n\tsrcs: net:b\n\tcomment: garbled\n"
    result = run(tmp_path, report)
    assert result.returncode == 2
    assert "read 1 of 2 congestion entries" in result.stderr


def test_empty_report_fails(tmp_path):
    result = run(tmp_path, "")
    assert result.returncode == 2
