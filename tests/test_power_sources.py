import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_sources.py"

# Two VDD and two VSS straps on TopMetal1 over a core from y = 22.68 to 322.68 um.
DEF = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 340000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 10 BY 1 STEP 480 0 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 100000 6180 ) ( 100000 330000 )
    NEW TopMetal1 2200 + SHAPE STRIPE ( 250000 6180 ) ( 250000 330000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 150000 6180 ) ( 150000 330000 )
    NEW TopMetal1 2200 + SHAPE STRIPE ( 300000 6180 ) ( 300000 330000 ) ;
END SPECIALNETS
END DESIGN
"""


def run(tmp_path, text, pitch="100"):
    source = tmp_path / "t.def"
    source.write_text(text)
    out = tmp_path / "p.toml"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(source), "--pitch", pitch, "--out", str(out)],
        capture_output=True,
        text=True,
    )
    return result, out


def test_points_at_each_crossing(tmp_path):
    result, out = run(tmp_path, DEF)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # VDD straps at 22.68 + 25 + 100 k: 47.68, 147.68, 247.68 on two straps.
    assert text.count('["TopMetal1", 100.000,') == 3
    assert '["TopMetal1", 250.000, 247.680]' in text
    # VSS at 97.68, 197.68, 297.68.
    assert '["TopMetal1", 300.000, 297.680]' in text
    assert text.count('["TopMetal1"') == 12


def test_fails_without_a_net(tmp_path):
    text = DEF.replace("- VSS ( * VSS ) + USE GROUND", "- VSSX ( * VSSX ) + USE GROUND")
    result, _ = run(tmp_path, text)
    assert result.returncode == 1
    assert "VSS has no vertical TopMetal1 strap" in result.stderr


def test_fails_when_no_strap_is_crossed(tmp_path):
    result, _ = run(tmp_path, DEF, pitch="2000")
    assert result.returncode == 1
    assert "no TopMetal2 strap crosses" in result.stderr
