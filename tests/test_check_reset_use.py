import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run_check(tmp_path, rtl_dir):
    files = [str(rtl_dir / pathlib.Path(f).name) for f in json.loads((ROOT / "design.json").read_text())["files"]]
    netlist = tmp_path / "netlist.json"
    script = (f"read_verilog -lib {ROOT / 'flow/kit_blackboxes.v'}; read_slang --top mbf_tile {' '.join(files)}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=ROOT)
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_reset_use.py"), str(netlist)],
                          capture_output=True, text=True)


def test_rtl_passes(tmp_path):
    result = run_check(tmp_path, ROOT / "rtl")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_single_flop_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    apb = rtl / "mbf_apb_regs.sv"
    text = apb.read_text()
    assert "core_reset       <= core_reset_stage;" in text
    apb.write_text(text.replace("core_reset       <= core_reset_stage;", "core_reset       <= ~core_reset_n;"))
    result = run_check(tmp_path, rtl)
    assert result.returncode == 1
    assert "after one flop only" in result.stdout


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "empty.json").write_text('{"modules": {}}')
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_reset_use.py"), str(tmp_path / "empty.json")],
                            capture_output=True, text=True)
    assert result.returncode != 0
