"""eco/hold_area.py on small DEF files: passes, fails on too many hold cells, and refuses what it can't read."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "eco" / "hold_area.py"

LEF = """MACRO sg13g2_buf_2
  SIZE 10.0 BY 3.78 ;
END sg13g2_buf_2
MACRO sg13g2_dlygate4sd3_1
  SIZE 5.0 BY 3.78 ;
END sg13g2_dlygate4sd3_1
MACRO sg13g2_fill_8
  SIZE 3.84 BY 3.78 ;
END sg13g2_fill_8
"""


def write_def(path, cells):
    lines = [f"COMPONENTS {len(cells)} ;"]
    for index, (name, master) in enumerate(cells):
        lines.append(f"    - {name} {master} + PLACED ( {index * 10000} 0 ) N ;")
    lines.append("END COMPONENTS")
    path.write_text("VERSION 5.8 ;\n" + "\n".join(lines) + "\nEND DESIGN\n")


def run(tmp_path, start, final):
    (tmp_path / "cells.lef").write_text(LEF)
    write_def(tmp_path / "a.def", start)
    write_def(tmp_path / "b.def", final)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "a.def"), str(tmp_path / "b.def"),
                           "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)


def test_few_hold_cells_pass(tmp_path):
    start = [(f"u{index}", "sg13g2_buf_2") for index in range(100)] + [("FILLER_0", "sg13g2_fill_8")]
    final = start + [("hold1", "sg13g2_dlygate4sd3_1"), ("load_slew1", "sg13g2_buf_2")]
    result = run(tmp_path, start, final)
    assert result.returncode == 0, result.stdout
    assert "2 cells added, 1 of them hold cells" in result.stdout


def test_too_many_hold_cells_fail(tmp_path):
    start = [(f"u{index}", "sg13g2_buf_2") for index in range(100)]
    final = start + [(f"hold{index}", "sg13g2_buf_2") for index in range(3)]
    result = run(tmp_path, start, final)
    assert result.returncode == 1, result.stdout
    assert "HOLD AREA FAIL" in result.stdout


def test_short_components_section_refused(tmp_path):
    start = [("u0", "sg13g2_buf_2")]
    result = run(tmp_path, start, start)
    assert result.returncode == 0
    text = (tmp_path / "b.def").read_text().replace("COMPONENTS 1 ;", "COMPONENTS 2 ;")
    (tmp_path / "b.def").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "a.def"), str(tmp_path / "b.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 2, result.stdout


def test_unknown_cell_refused(tmp_path):
    start = [("u0", "sg13g2_buf_2")]
    final = start + [("hold1", "sg13g2_dlygate4sd1_1")]
    result = run(tmp_path, start, final)
    assert result.returncode == 2, result.stdout


def test_revision_a_hold_cells_count_in_the_second_figure(tmp_path):
    start = [(f"u{index}", "sg13g2_buf_2") for index in range(100)] + \
        [(f"hold_a{index}", "sg13g2_buf_2") for index in range(3)] + [("core_clk_delay_0", "sg13g2_dlygate4sd3_1")]
    final = start + [("hold1", "sg13g2_dlygate4sd3_1")]
    result = run(tmp_path, start, final)
    assert result.returncode == 1, result.stdout
    assert "1 cells added, 1 of them hold cells" in result.stdout
    assert "revision A's included: 4 cells, 132.3 um2" in result.stdout
    assert "HOLD AREA FAIL" in result.stdout
