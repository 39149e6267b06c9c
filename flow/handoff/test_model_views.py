"""Tests of the timing models' table bounds (liberty.py) and of the check of model against block
(model_check.py), on small made-up inputs. make handoff runs both on the real block."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty  # noqa: E402
import model_check  # noqa: E402

AXIS1 = [5.0, 10.0, 20.0, 40.0]
AXIS2 = [1.0, 2.0, 4.0, 8.0]


def sample(function):
    return {(x1, x2): function(x1, x2) for x1 in liberty.with_midpoints(AXIS1) for x2 in liberty.with_midpoints(AXIS2)}


def table_value(table, x1, x2):
    column = [liberty.interpolate(AXIS2, row, x2) for row in table]
    return liberty.interpolate(AXIS1, column, x1)


@pytest.mark.parametrize("upper", [True, False])
def test_bound_table_bounds_every_measured_point(upper):
    # Concave in both axes, so plain interpolation between index points falls below the midpoints
    def function(x1, x2):
        return 100.0 + 30.0 * x1 ** 0.5 + 12.0 * x2 ** 0.5 + 0.1 * x1 * x2

    measured = sample(function)
    table, moved = liberty.bound_table(AXIS1, AXIS2, measured, upper, guard=0.0)
    for (x1, x2), value in measured.items():
        if upper:
            assert table_value(table, x1, x2) >= value - 1e-9
        else:
            assert table_value(table, x1, x2) <= value + 1e-9
    # Lower bounds of a concave function need no move; upper bounds do
    assert (moved > 0) == upper


def test_bound_table_keeps_a_linear_function():
    measured = sample(lambda x1, x2: 3.0 * x1 + 2.0 * x2 + 1.0)
    table, moved = liberty.bound_table(AXIS1, AXIS2, measured, True, guard=0.0)
    assert moved == pytest.approx(0.0, abs=1e-9)
    assert table[1][2] == pytest.approx(3.0 * 10.0 + 2.0 * 4.0 + 1.0)


def test_bound_table_needs_every_point():
    measured = sample(lambda x1, x2: x1 + x2)
    del measured[(7.5, 1.5)]
    with pytest.raises(liberty.LibertyError):
        liberty.bound_table(AXIS1, AXIS2, measured, True)


def write_rows(path, rows, ports):
    lines = ["# ports " + " ".join(ports), "clock_slew\tx\tkind\tport\tclock\tedge\tside\tvalue\tslew\tpin\tcell"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def views(tmp_path, early_insertion=100.0, late_insertion=150.0):
    """Two views whose clk pin has clock tree path tables over the clock slew."""
    paths = []
    for view, value in (("early", early_insertion), ("late", late_insertion)):
        text = f'''library (t) {{
  cell ("rqt_lane") {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(insertion) {{
          index_1("10.0, 40.0");
          values("{early_insertion:.1f}, {early_insertion + 10:.1f}");
        }}
        cell_fall(insertion) {{
          index_1("10.0, 40.0");
          values("{early_insertion:.1f}, {early_insertion + 10:.1f}");
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(insertion) {{
          index_1("10.0, 40.0");
          values("{late_insertion:.1f}, {late_insertion + 10:.1f}");
        }}
        cell_fall(insertion) {{
          index_1("10.0, 40.0");
          values("{late_insertion:.1f}, {late_insertion + 10:.1f}");
        }}
      }}
    }}
  }}
}}
'''
        path = tmp_path / f"{view}.lib"
        path.write_text(text)
        paths.append(path)
    return paths


PORTS = ["clk", "res_valid", "dec_valid", "lvl_data[0]"]


def block_rows():
    rows = []
    for edge in ("rise", "fall"):
        rows.append((12, 4, "output", "dec_valid", "clk", edge, "min", 400.0, 20.0, "-", "-"))
        rows.append((12, 4, "output", "dec_valid", "clk", edge, "max", 420.0, 21.0, "-", "-"))
        rows.append((12, 13, "input", "res_valid", "clk", edge, "setup", 150.0, "-", "-", "-"))
        rows.append((12, 13, "input", "res_valid", "clk", edge, "hold", 120.0, "-", "-", "-"))
        rows.append((25, "-", "insertion", "clk", "clk", edge, "min", 110.0, "-", "-", "-"))
        rows.append((25, "-", "insertion", "clk", "clk", edge, "max", 150.0, "-", "-", "-"))
    return rows


def model_rows(changes=None, drop=None):
    rows = []
    for row in block_rows():
        if row[2] == "insertion":
            continue
        row = list(row)
        if row[6] == "min":
            row[7] -= 1.0
        else:
            row[7] += 1.0
        key = (row[3], row[5], row[6])
        if changes and key in changes:
            row[7] = changes[key]
        if drop and key == drop:
            continue
        rows.append(tuple(row))
    return rows


def run_compare(tmp_path, model, **view_values):
    write_rows(tmp_path / "block.tsv", block_rows(), PORTS)
    write_rows(tmp_path / "model.tsv", model, PORTS)
    early, late = views(tmp_path, **view_values)
    return model_check.compare(tmp_path / "block.tsv", tmp_path / "model.tsv", early, late, "func", "SS",
                               tmp_path / "differences.tsv")


def test_compare_passes_a_bounding_model(tmp_path):
    lines, passed = run_compare(tmp_path, model_rows())
    assert passed, lines
    assert lines[-1].endswith("PASS")
    assert "no arc in the block and none in the model: lvl_data[0]" in "\n".join(lines)
    # every arc is in the table of differences
    assert len((tmp_path / "differences.tsv").read_text().splitlines()) == 2 + len(block_rows())


@pytest.mark.parametrize("key, value", [
    (("dec_valid", "rise", "min"), 400.5),   # early arc later than the block's earliest
    (("dec_valid", "fall", "max"), 419.0),   # late arc earlier than the block's latest
    (("res_valid", "rise", "setup"), 149.0),
    (("res_valid", "fall", "hold"), 119.9),
])
def test_compare_fails_an_optimistic_arc(tmp_path, key, value):
    lines, passed = run_compare(tmp_path, model_rows(changes={key: value}))
    assert not passed
    assert "FAIL" in lines[-1]


def test_compare_fails_a_missing_arc(tmp_path):
    lines, passed = run_compare(tmp_path, model_rows(drop=("res_valid", "rise", "hold")))
    assert not passed
    assert any("none in the model" in line for line in lines)


def test_compare_fails_an_optimistic_insertion(tmp_path):
    # The block's earliest insertion is 110 ps at a slew of 25 ps; a min_clock_tree_path of
    # 106 to 116 ps over 10 to 40 ps gives 111 there
    lines, passed = run_compare(tmp_path, model_rows(), early_insertion=106.0)
    assert not passed


def test_compare_takes_the_resolution_as_equal(tmp_path):
    lines, passed = run_compare(tmp_path, model_rows(changes={("dec_valid", "rise", "min"): 400.001}))
    assert passed, lines


@pytest.mark.parametrize("upper, sign", [(True, 1.0), (False, -1.0)])
def test_bound_table_adds_the_guard_outward(upper, sign):
    measured = sample(lambda x1, x2: 3.0 * x1 + 2.0 * x2 + 1.0)
    table, _ = liberty.bound_table(AXIS1, AXIS2, measured, upper, guard=0.25)
    assert table[0][0] == pytest.approx(3.0 * 5.0 + 2.0 * 1.0 + 1.0 + sign * 0.25)


def stepped(x1, x2):
    # A clock to output that stays flat up to 3.6 and then drops by 2.5 before it grows with the
    # load, as OpenSTA timed cfg_rdata[6] on release 1.4's block between 7 and 8 fF
    return 100.0 + x1 + (10.0 if x2 < 3.6 else 7.5 + 2.0 * (x2 - 3.6))


@pytest.mark.parametrize("upper", [True, False])
def test_monotone_in_load_bounds_a_step_between_measured_points(upper):
    measured = sample(stepped)
    held, changed = liberty.monotone_in_load(measured, upper)
    table, _ = liberty.bound_table(AXIS1, AXIS2, held, upper, guard=0.0)
    plain, _ = liberty.bound_table(AXIS1, AXIS2, measured, upper, guard=0.0)
    between = [(x1, x2) for x1 in AXIS1 for x2 in (3.2, 3.4, 3.55, 3.7, 3.9)]
    if upper:
        assert changed == pytest.approx(2.5 - 2.0 * 0.4)
        assert all(table_value(table, x1, x2) >= stepped(x1, x2) - 1e-9 for x1, x2 in between)
        # Without it the late table lies below the step between the measured points
        assert any(table_value(plain, x1, x2) < stepped(x1, x2) - 0.05 for x1, x2 in between)
    else:
        # An early table only moves down. Just after a drop the block lies below the next
        # measured point, which no table through the measured points bounds (see liberty.py).
        assert changed == pytest.approx(10.0 - 7.5 - 2.0 * 0.4)
        for (x1, x2), value in held.items():
            assert value <= measured[(x1, x2)]
        assert all(table_value(table, x1, x2) <= stepped(x1, x2) + 1e-9 for x1, x2 in between if x2 < 3.6)


def test_monotone_in_load_keeps_a_growing_arc():
    measured = sample(lambda x1, x2: 100.0 + x1 + 3.0 * x2)
    for upper in (True, False):
        held, changed = liberty.monotone_in_load(measured, upper)
        assert held == measured
        assert changed == 0.0
