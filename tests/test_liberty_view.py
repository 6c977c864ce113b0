"""flow/common/liberty_view.py on a small made-up characterization: the tables it writes, and the inputs
it must refuse."""
import importlib.util
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / 'flow' / 'common' / 'liberty_view.py'
spec = importlib.util.spec_from_file_location('liberty_view', SCRIPT)
liberty_view = importlib.util.module_from_spec(spec)
spec.loader.exec_module(liberty_view)

DATA = [5, 320]
CLOCK = [5, 80]


def raw_lib(clock_slew):
    """The writer's shape: a clock with scalar tree paths, an input with scalar checks, an output with a
    clock-to-output table over load, and a held input with an arc that must go."""
    delay = 100 + clock_slew / 10
    return f'''library (blk_func_ss) {{
  time_unit : "1ps";
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("1.0,  10.0");
  }}
  cell ("blk") {{
    area : 12.5
    is_macro_cell : true;
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("50.0");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      capacitance : 0.0;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.0,  10.0");
          values("{delay:.1f},{delay + 20:.1f}");
        }}
      }}
    }}
    pin("te") {{
      direction : input;
      capacitance : 0.5;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("3.0");
        }}
      }}
    }}
    bus("d") {{
      bus_type : d;
      direction : input;
      pin("d[0]") {{
        direction : input;
        capacitance : 0.5;
        timing() {{
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {{
            values("1.0");
          }}
          fall_constraint(scalar) {{
            values("2.0");
          }}
        }}
      }}
    }}
  }}
}}
'''


def characterization(folder, drop_margin=False):
    for slew in CLOCK:
        (folder / f'raw_{slew}.lib').write_text(raw_lib(slew))
    (folder / 'ports.tsv').write_text('clk\tinput\tclock\tclk\nte\tinput\theld\t\nd[0]\tinput\tdata\t\n'
                                      'q\toutput\tdata\t\n')
    lines = []
    for rf in ('rise', 'fall'):
        for check in ('setup', 'hold'):
            for data in DATA:
                for clock in CLOCK:
                    if (data, clock) == (320, 80):
                        continue   # filled by the sum of the first row's and column's moves
                    if drop_margin and (rf, check, data, clock) == ('fall', 'hold', 320, 5):
                        continue
                    margin = data / 10 - clock / 5 + (1 if check == 'hold' else 0)
                    lines.append(f'd[0]\tclk\t{rf}\t{check}\t{data}\t{clock}\t{margin:.3f}')
    (folder / 'checks.tsv').write_text('\n'.join(lines) + '\n')
    outputs = []
    for clock in CLOCK:
        outputs.append(f'q\t{clock}\trise\t{90 + clock / 10:.3f}\t{100 + clock / 10:.3f}')
        outputs.append(f'q\t{clock}\tfall\t{95:.3f}\t{100:.3f}')
    (folder / 'outputs.tsv').write_text('\n'.join(outputs) + '\n')
    (folder / 'outputs_load.tsv').write_text('')
    tree = []
    for clock in CLOCK:
        for edge in ('rise', 'fall'):
            tree.append(f'clk\t{clock}\t{edge}\t{40 + clock / 10:.3f}\t{60 + clock / 10:.3f}\t7')
    (folder / 'tree.tsv').write_text('\n'.join(tree) + '\n')


def run(folder, *extra):
    output = folder / 'view.lib'
    result = subprocess.run([sys.executable, str(SCRIPT), '--folder', str(folder), '--data-slews', '5 320',
                             '--clock-slews', '5 80', '--tree-slew', '80', '--output', str(output),
                             '--early-output', str(folder / 'view_early.lib'), *extra],
                            capture_output=True, text=True)
    return result, output


def wires(folder, drop=None):
    """Wire delays from the pin to the first cell: 3 ps at a 5 ps edge and 7 ps at 320 ps (rise), 4 and 9
    (fall), at the first clock edge; the rows at the other clock edge must not be read."""
    delays = {('rise', 5): 3.0, ('rise', 320): 7.0, ('fall', 5): 4.0, ('fall', 320): 9.0}
    lines = [f'd[0]\tclk\t{rf}\t{data}\t5\t{wire:.3f}' for (rf, data), wire in delays.items() if (rf, data) != drop]
    lines.append('d[0]\tclk\trise\t5\t80\t50.000')
    (folder / 'wires.tsv').write_text('\n'.join(lines) + '\n')


def test_view_tables(tmp_path):
    characterization(tmp_path)
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    library = liberty_view.parse(output.read_text().split('*/', 1)[1])
    cell = library.groups('cell')[0]
    assert cell.attr('area') == '12.5'
    pins = {pin.name(): pin for pin in liberty_view.all_pins(cell)}

    # the held input keeps no arc; every input gets the kit's slew limit
    assert not pins['te'].groups('timing')
    assert pins['te'].attr('max_transition') == '320'
    assert pins['clk'].attr('max_transition') == '320'

    # setup and hold over both transitions, rows by the data pin's edge
    timings = {t.attr('timing_type'): t for t in pins['d[0]'].groups('timing')}
    assert set(timings) == {'setup_rising', 'hold_rising'}
    rise = timings['setup_rising'].groups('rise_constraint')[0]
    assert rise.args == 'view_check'
    assert liberty_view.numbers(rise.complex('index_1')) == [5, 320]
    assert liberty_view.numbers(rise.complex('values')) == [0.5 - 1, 0.5 - 16, 32 - 1, 32 - 16]

    # clock to output over the clock's edge and the load
    out = pins['q'].groups('timing')[0].groups('cell_rise')[0]
    assert liberty_view.numbers(out.complex('index_1')) == [5, 80]
    assert liberty_view.numbers(out.complex('values')) == [100.5, 120.5, 108.0, 128.0]

    # the early view: the same, with each clock-to-output delay moved to the early arrival
    early = liberty_view.parse((tmp_path / 'view_early.lib').read_text().split('*/', 1)[1])
    assert early.args == 'blk_func_ss_early'
    early_pins = {pin.name(): pin for pin in liberty_view.all_pins(early.groups('cell')[0])}
    early_out = early_pins['q'].groups('timing')[0].groups('cell_rise')[0]
    assert liberty_view.numbers(early_out.complex('values')) == [90.5, 110.5, 98.0, 118.0]
    assert len(early_pins['d[0]'].groups('timing')) == 2

    # clock tree paths from the measured range at the named clock edge, min below max
    trees = {t.attr('timing_type'): t for t in pins['clk'].groups('timing')}
    assert trees['min_clock_tree_path'].groups('cell_rise')[0].args == 'scalar'
    assert liberty_view.numbers(trees['min_clock_tree_path'].groups('cell_rise')[0].complex('values')) == [48.0]
    assert liberty_view.numbers(trees['max_clock_tree_path'].groups('cell_fall')[0].complex('values')) == [68.0]


def test_measured_output(tmp_path):
    """An output that a generated clock launches has no writer arc; its measured arrivals over the load
    become one, late and early."""
    characterization(tmp_path)
    (tmp_path / 'ports.tsv').write_text((tmp_path / 'ports.tsv').read_text() + 'r\toutput\tdata\t\n')
    for slew in CLOCK:
        raw = (tmp_path / f'raw_{slew}.lib').read_text()
        (tmp_path / f'raw_{slew}.lib').write_text(raw.replace('    pin("te") {', '    pin("r") {\n      direction : output;\n'
                                                               '      capacitance : 0.0;\n    }\n    pin("te") {'))
    lines = []
    for clock in CLOCK:
        for load in (1.0, 10.0):
            for rf in ('rise', 'fall'):
                lines.append(f'r\tclk\t{clock}\t{load}\t{rf}\t{200 + load:.3f}\t{210 + load + clock / 10:.3f}\t{5 * load:.3f}')
    (tmp_path / 'outputs_load.tsv').write_text('\n'.join(lines) + '\n')
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    pins = {pin.name(): pin for pin in liberty_view.all_pins(liberty_view.parse(output.read_text().split('*/', 1)[1]).groups('cell')[0])}
    timing = pins['r'].groups('timing')[0]
    assert timing.attr('related_pin') == '"clk"' and timing.attr('timing_type') == 'rising_edge'
    assert liberty_view.numbers(timing.groups('cell_rise')[0].complex('values')) == [211.5, 220.5, 219.0, 228.0]
    assert liberty_view.numbers(timing.groups('rise_transition')[0].complex('values')) == [5.0, 50.0, 5.0, 50.0]
    early = liberty_view.parse((tmp_path / 'view_early.lib').read_text().split('*/', 1)[1])
    early_pins = {pin.name(): pin for pin in liberty_view.all_pins(early.groups('cell')[0])}
    assert liberty_view.numbers(early_pins['r'].groups('timing')[0].groups('cell_fall')[0].complex('values')) == \
        [201.0, 210.0, 201.0, 210.0]


def test_missing_margin_fails(tmp_path):
    characterization(tmp_path, drop_margin=True)
    result, output = run(tmp_path)
    assert result.returncode != 0
    assert 'no margin at 320.0 and 5.0 ps' in result.stderr
    assert not output.exists()


def test_unmeasured_writer_arc_fails(tmp_path):
    characterization(tmp_path)
    (tmp_path / 'ports.tsv').write_text('clk\tinput\tclock\tclk\nte\tinput\tdata\t\nd[0]\tinput\tdata\t\n'
                                        'q\toutput\tdata\t\n')
    result, _ = run(tmp_path)
    assert result.returncode != 0
    assert 'te a setup_rising arc to clk, which was not measured' in result.stderr


def test_early_after_late_fails(tmp_path):
    characterization(tmp_path)
    (tmp_path / 'outputs.tsv').write_text('q\t5\trise\t101.000\t100.000\nq\t80\trise\t90\t100\n')
    result, _ = run(tmp_path)
    assert result.returncode != 0
    assert 'early arrival after the late one' in result.stderr


def test_unreadable_text_fails():
    with pytest.raises(ValueError):
        liberty_view.parse('library (x) { cell ("a") { area : 1; }')


def test_early_hold_without_wire(tmp_path):
    """The early view's hold constraints grow by the wire from the pin to the first cell; the late view and
    the early view's setup stay as measured."""
    characterization(tmp_path)
    wires(tmp_path)
    result, output = run(tmp_path, '--early-hold-without-wire')
    assert result.returncode == 0, result.stderr

    def constraint(path, timing_type, rf):
        library = liberty_view.parse(path.read_text().split('*/', 1)[1])
        pins = {pin.name(): pin for pin in liberty_view.all_pins(library.groups('cell')[0])}
        timings = {t.attr('timing_type'): t for t in pins['d[0]'].groups('timing')}
        return liberty_view.numbers(timings[timing_type].groups(f'{rf}_constraint')[0].complex('values'))

    late_hold = [0.5 - 1 + 1, 0.5 - 16 + 1, 32 - 1 + 1, 32 - 16 + 1]
    assert constraint(output, 'hold_rising', 'rise') == late_hold
    early = tmp_path / 'view_early.lib'
    assert constraint(early, 'hold_rising', 'rise') == [late_hold[0] + 3, late_hold[1] + 3, late_hold[2] + 7,
                                                        late_hold[3] + 7]
    assert constraint(early, 'hold_rising', 'fall') == [late_hold[0] + 4, late_hold[1] + 4, late_hold[2] + 9,
                                                        late_hold[3] + 9]
    assert constraint(early, 'setup_rising', 'rise') == constraint(output, 'setup_rising', 'rise')
    assert 'without the wire' in early.read_text().split('*/', 1)[0]


def test_missing_wire_fails(tmp_path):
    characterization(tmp_path)
    wires(tmp_path, drop=('fall', 320))
    result, output = run(tmp_path, '--early-hold-without-wire')
    assert result.returncode != 0
    assert 'no wire delay at 320.0 ps' in result.stderr
    assert not output.exists()
