import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spef_redrive.py"

# Net n1 driven by u1/Y (nand3_1) to u2/A over one wire node; net n2 driven by a register
# whose name the name map escapes.
SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 n2
*3 u1
*4 u2
*5 u\\.g\\[0\\]\\.r_reg
*6 u3

*D_NET *1 0.2
*CONN
*I *4:A I *D sg13g2_buf_1
*I *3:Y O *D sg13g2_nand3_1
*CAP
1 *3:Y 0.01
2 *1:1 0.09
3 *4:A 0.1
*RES
1 *3:Y *1:1 10
2 *1:1 *4:A 20
*END

*D_NET *2 0.01
*CONN
*I *6:A I *D sg13g2_buf_1
*I *5:Q O *D sg13g2_dfrbp_1
*CAP
1 *5:Q 0.01
*RES
1 *5:Q *6:A 1
*END
"""


def run(tmp_path, rows):
    spef = tmp_path / "in.spef"
    spef.write_text(SPEF)
    table = tmp_path / "t.tsv"
    table.write_text("".join("\t".join(row) + "\n" for row in rows))
    out = tmp_path / "out.spef"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--spef", str(spef), "--table", str(table), "--out", str(out)],
        capture_output=True,
        text=True,
    )
    return result, out


def test_driver_renamed_in_listed_net_only(tmp_path):
    result, out = run(tmp_path, [["n1", "u1", "Y", "eco_buffer7", "X", "sg13g2_buf_8"]])
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "*I eco_buffer7:X O *D sg13g2_buf_8" in text
    assert "1 eco_buffer7:X 0.01" in text
    assert "1 eco_buffer7:X *1:1 10" in text
    assert "*3:Y" not in text
    # Everything else is as it was: the other net and the rest of the file.
    assert text.replace("eco_buffer7:X", "*3:Y").replace("sg13g2_buf_8", "sg13g2_nand3_1") == SPEF


def test_escaped_names_are_found(tmp_path):
    rows = [["n2", "u.g[0].r_reg", "Q", "eco_buffer8", "X", "sg13g2_buf_8"]]
    result, out = run(tmp_path, rows)
    assert result.returncode == 0, result.stderr
    assert "*I eco_buffer8:X O *D sg13g2_buf_8" in out.read_text()


def test_unknown_net_fails(tmp_path):
    result, _ = run(tmp_path, [["n9", "u1", "Y", "b", "X", "sg13g2_buf_8"]])
    assert result.returncode != 0
    assert "not in the name map" in result.stderr


def test_wrong_driver_fails(tmp_path):
    # u2/A is a load of n1, not its driver.
    result, _ = run(tmp_path, [["n1", "u2", "A", "b", "X", "sg13g2_buf_8"]])
    assert result.returncode != 0
    assert "is not its one output" in result.stderr


def test_net_listed_twice_fails(tmp_path):
    row = ["n1", "u1", "Y", "b", "X", "sg13g2_buf_8"]
    result, _ = run(tmp_path, [row, row])
    assert result.returncode != 0


def test_empty_table_fails(tmp_path):
    result, _ = run(tmp_path, [])
    assert result.returncode != 0
