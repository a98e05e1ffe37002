# Flow script tests

import hashlib
import json
import os
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import crossing_check  # noqa: E402
import pinplan  # noqa: E402
import report  # noqa: E402
import unit_sizes  # noqa: E402


@pytest.fixture(scope="module")
def pins():
    return pinplan.load_database(pinplan.DATABASE)


def replaced(port, site):
    return [(name, site if name == port else where, role) for name, where, role in pinplan.PLAN]


def errors_of(plan, pins):
    with pytest.raises(pinplan.PlanError) as caught:
        pinplan.build(plan, pins)
    return str(caught.value)


# Pin plan

def test_plan_is_clean(pins):
    rows = pinplan.build(pinplan.PLAN, pins)
    assert len(rows) == 66


def test_committed_files_match_the_plan():
    result = subprocess.run([sys.executable, os.path.join(HERE, "pinplan.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_pin_used_twice(pins):
    assert "already used by link_lane[0]" in errors_of(replaced("link_lane[1]", "PL47A"), pins)


def test_lvds_output_on_cd_pair(pins):
    assert "not an A/B pair" in errors_of(replaced("link_lane[0]", "PL47C"), pins)


def test_converter_lane_outside_its_bank(pins):
    assert "but adc_dco[0] is in bank 7" in errors_of(replaced("adc_lane[0]", "PL83C"), pins)


def test_right_lane_on_left_bank(pins):
    assert "is not a right bank" in errors_of(replaced("adc_lane[8]", "PL50C"), pins)


def test_missing_port(pins):
    plan = [entry for entry in pinplan.PLAN if entry[0] != "status_led[1]"]
    assert "status_led[1]: missing" in errors_of(plan, pins)


def test_complement_of_pair_taken(pins):
    text = errors_of(replaced("status_led[0]", "PL41D"), pins)
    assert "already used by adc_lane[0]" in text
    assert "not a top bank" in text


def test_reference_off_clock_pin(pins):
    assert "needs PCLKT0" in errors_of(replaced("ref_clk", "PT6A"), pins)


def test_flash_off_configuration_pin(pins):
    assert "needs CSSPIN" in errors_of(replaced("flash_cs_n", "PB13A"), pins)


def test_lvds_on_complement_side(pins):
    assert "not the true side" in errors_of(replaced("adc_lane[0]", "PL41D"), pins)


# Port and pin check

def io_check(*options):
    result = subprocess.run([sys.executable, os.path.join(HERE, "io_check.py"), *options],
                            capture_output=True, text=True)
    assert result.stdout.splitlines()[-1].endswith(" failed"), result.stdout + result.stderr
    return result


def edited(tmp_path, name, source, old, new):
    text = open(source).read()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return str(path)


LPF = os.path.join(HERE, "mmc_top.lpf")
CHAPTER = os.path.join(os.path.dirname(HERE), "doc", "pins.rst")
TOP = os.path.join(os.path.dirname(HERE), "rtl", "top", "mmc_top.sv")


def test_io_check_committed_files():
    result = io_check()
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "3 passed, 0 failed"


def test_io_check_missing_locate_and_io_type(tmp_path):
    lpf = edited(tmp_path, "a.lpf", LPF, 'LOCATE COMP "adc_lane[5]" SITE "A3";\n', "")
    result = io_check("--lpf", lpf)
    assert result.returncode == 1
    assert "adc_lane[5]: no LOCATE" in result.stdout
    lpf = edited(tmp_path, "b.lpf", LPF, 'IOBUF PORT "host_miso" IO_TYPE=LVCMOS33 DRIVE=8;\n', "")
    assert "host_miso: no IO_TYPE" in io_check("--lpf", lpf).stdout


def test_io_check_site_twice_and_plan_mismatch(tmp_path):
    lpf = edited(tmp_path, "a.lpf", LPF, 'LOCATE COMP "status_led[1]" SITE "B15"', 'LOCATE COMP "status_led[1]" SITE "A15"')
    result = io_check("--lpf", lpf)
    assert result.returncode == 1
    assert "site A15 already used by status_led[0]" in result.stdout
    assert "status_led[1]: LOCATE A15, pin plan B15" in result.stdout
    lpf = edited(tmp_path, "b.lpf", LPF, 'IOBUF PORT "adc_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100',
                 'IOBUF PORT "adc_lane[0]" IO_TYPE=LVDS')
    assert "adc_lane[0]: termination none, pin plan DIFFRESISTOR=100" in io_check("--lpf", lpf).stdout


def test_io_check_unread_statement(tmp_path):
    lpf = edited(tmp_path, "a.lpf", LPF, "SYSCONFIG", "BLOCK ASYNCPATHS;\nSYSCONFIG")
    result = io_check("--lpf", lpf)
    assert result.returncode == 1
    assert "cannot read statement 'BLOCK ASYNCPATHS'" in result.stdout


def test_io_check_chapter_disagrees(tmp_path):
    chapter = edited(tmp_path, "a.rst", CHAPTER, "     - B12\n", "     - B14\n")
    result = io_check("--chapter", chapter)
    assert result.returncode == 1
    assert "host_sck: ball B14 in the chapter, B12 in the pin plan" in result.stdout
    chapter = edited(tmp_path, "b.rst", CHAPTER, "   * - 6\n     - 2.5 V", "   * - 6\n     - 3.3 V")
    assert "bank 6: 3.3 V and 8 ports in the chapter" in io_check("--chapter", chapter).stdout


def test_io_check_port_without_pin(tmp_path):
    rtl = edited(tmp_path, "top.sv", TOP, "output logic [1:0]  status_led", "output logic [2:0]  status_led")
    result = io_check("--rtl", rtl)
    assert result.returncode == 1
    assert "status_led[2]: no LOCATE" in result.stdout
    assert "status_led[2]: not in the pin plan" in result.stdout


def gearing_netlist(tmp_path, divided):
    def cell(kind, **pins):
        directions = {pin: "output" if pin in ("ECLKO", "CDIVX", "Q") else "input" for pin in pins}
        return {"type": kind, "port_directions": directions,
                "connections": {pin: [net] for pin, net in pins.items()}}
    cells = {"sync": cell("ECLKSYNCB", ECLKI=2, ECLKO=3), "other_sync": cell("ECLKSYNCB", ECLKI=2, ECLKO=4),
             "divider": cell("CLKDIVF", CLKI=divided, CDIVX=5),
             "gear": cell("ODDRX2F", ECLK=3, SCLK=5, D0=6, Q=7)}
    ports = {"clk": {"direction": "input", "bits": [2]}, "out": {"direction": "output", "bits": [7]}}
    path = tmp_path / f"gear{divided}.json"
    path.write_text(json.dumps({"modules": {"top": {"ports": ports, "cells": cells, "netnames": {}}}}))
    (tmp_path / "top.lpf").write_text('LOCATE COMP "clk" SITE "B11";\nIOBUF PORT "clk" IO_TYPE=LVCMOS33;\n'
                                     'LOCATE COMP "out" SITE "E6";\nIOBUF PORT "out" IO_TYPE=LVCMOS33;\n')
    return str(path)


def test_io_check_gearing_clocks(tmp_path):
    options = ["--top", "top", "--lpf", str(tmp_path / "top.lpf")]
    good = io_check("--netlist", gearing_netlist(tmp_path, 3), *options).stdout
    assert "1 gearing cells take SCLK from the divider of their ECLK: pass" in good
    bad = io_check("--netlist", gearing_netlist(tmp_path, 4), *options).stdout
    assert "gear: SCLK comes from divider, which divides another edge clock" in bad


# Report parser

def good_log(fmax=None, extra=""):
    fmax = fmax or {}
    lines = ["Info: Logic utilisation before packing:",
             "Info:     Total LUT4s:       242/83640     0%",
             "Info:      Total DFFs:       330/83640     0%"]
    for name, mhz in report.targets_from_plan().items():
        lines.append(f"Info: constraining clock net '{name}' to {mhz:.2f} MHz")
    lines.append("Info: Routing complete.")
    for name, mhz in report.targets_from_plan().items():
        if name in report.EDGE_ONLY:
            continue
        achieved = fmax.get(name, 2 * mhz)
        verdict = "PASS" if achieved >= mhz else "FAIL"
        prefix = "Info" if verdict == "PASS" else "ERROR"
        lines.append(f"{prefix}: Max frequency for clock '$glbnet${name}': {achieved:.2f} MHz ({verdict} at {mhz:.2f} MHz)")
    lines.append("Info: Max delay posedge $glbnet$left_proc_clk -> posedge $glbnet$right_proc_clk: 1.65 ns")
    lines.append(extra)
    lines.append("Info: Program finished normally.")
    return "\n".join(lines) + "\n"


def good_report(fmax=None):
    fmax = fmax or {}
    return {
        "utilization": {name: {"used": 1, "available": 10} for name in report.RESOURCES if name != "LUT4"},
        "fmax": {f"$glbnet${name}": {"achieved": fmax.get(name, 2 * mhz), "constraint": mhz}
                 for name, mhz in report.targets_from_plan().items() if name not in report.EDGE_ONLY},
        "critical_paths": [],
    }


def make_run(path, log, data, rc=0):
    path.mkdir()
    (path / "pnr.log").write_text(log)
    (path / "report.json").write_text(json.dumps(data))
    (path / "rc").write_text(f"{rc}\n")
    (path / "ecppack.rc").write_text("0\n")
    return str(path)


def checked(path):
    run = report.Run(path, pack_only=False)
    run.read()
    run.check_targets(report.targets_from_plan())
    return run


def test_report_good_run(tmp_path):
    assert checked(make_run(tmp_path / "seed1", good_log(), good_report())).passed


def test_report_slow_clock(tmp_path):
    slow = {"left_proc_clk": 110.0}
    run = checked(make_run(tmp_path / "seed1", good_log(slow), good_report(slow)))
    assert any(problem.startswith("left_proc_clk: 110.00 MHz, FAIL") for problem in run.problems)


def test_report_hold_violation(tmp_path):
    run = checked(make_run(tmp_path / "seed1", good_log(extra="Info: 3 Hold/min time violations (showing 10 worst paths):"), good_report()))
    assert "3 hold violations" in run.problems


def test_report_unparsed_line(tmp_path):
    run = checked(make_run(tmp_path / "seed1", good_log(extra="Info: Max frequency for clock 'x': fast"), good_report()))
    assert any(problem.startswith("unparsed line") for problem in run.problems)


def test_report_ignored_constraint(tmp_path):
    extra = "Warning: net 'left_proc_clk' does not exist in design, ignoring clock constraint"
    log = good_log(extra=extra).replace("Info: constraining clock net 'left_proc_clk' to 120.00 MHz\n", "")
    run = checked(make_run(tmp_path / "seed1", log, good_report()))
    assert "constraint on left_proc_clk was not applied" in run.problems
    assert any("ignoring clock constraint" in problem for problem in run.problems)


def test_report_missing_routing(tmp_path):
    run = checked(make_run(tmp_path / "seed1", good_log().replace("Info: Routing complete.\n", ""), good_report()))
    assert "no 'Routing complete' line" in run.problems


def test_report_missing_section(tmp_path):
    data = good_report()
    del data["utilization"]
    run = checked(make_run(tmp_path / "seed1", good_log(), data))
    assert "report.json has no 'utilization' section" in run.problems


def test_report_missing_clock(tmp_path):
    log = good_log().replace("$glbnet$acc_clk", "$glbnet$other_clk")
    data = good_report()
    data["fmax"]["$glbnet$other_clk"] = data["fmax"].pop("$glbnet$acc_clk")
    run = checked(make_run(tmp_path / "seed1", log, data))
    assert "acc_clk: no Fmax in the final timing report" in run.problems


def test_report_missing_log(tmp_path):
    (tmp_path / "seed1").mkdir()
    run = checked(str(tmp_path / "seed1"))
    assert not run.passed


def test_release_rule(tmp_path):
    slow = {"ctrl_clk": 40.0}
    runs = [make_run(tmp_path / "seed1", good_log(), good_report()),
            make_run(tmp_path / "seed2", good_log(slow), good_report(slow))]
    result = subprocess.run([sys.executable, os.path.join(HERE, "report.py"), "--committed", "1", *runs],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "release rule not met" in result.stdout
    assert "1 passed, 2 failed" in result.stdout


def phase_check_timings(beat, beat_half):
    def net(name, launch, endpoints):
        return {"net": name, "driver": f"{name}_TRELLIS_FF_Q", "port": "Q", "event": launch, "sources": [],
                "endpoints": [{"cell": cell, "port": "M", "event": event, "delay": [delay - 0.1, delay]}
                              for cell, event, delay in endpoints]}
    samples = "clocks.phase_check.samples.first"
    return [net("clocks.phase_check.beat", "posedge $glbnet$left_proc_clk",
                [("clocks.phase_check.beat_half_TRELLIS_FF_Q", "negedge $glbnet$left_proc_clk", 0.4),
                 (f"{samples}[1]", "posedge $glbnet$right_proc_clk", beat)]),
            net("clocks.phase_check.beat_half", "negedge $glbnet$left_proc_clk",
                [(f"{samples}[0]", "posedge $glbnet$right_proc_clk", beat_half)])]


def skew_report(tmp_path, name, timings):
    data = good_report()
    if timings is not None:
        data["detailed_net_timings"] = timings
    path = make_run(tmp_path / name, good_log(), data)
    return subprocess.run([sys.executable, os.path.join(HERE, "report.py"), "--skews", os.path.join(HERE, "skews.csv"),
                           "--markdown", str(tmp_path / f"{name}.md"), path], capture_output=True, text=True)


def test_report_phase_check_skew(tmp_path):
    result = skew_report(tmp_path, "seed1", phase_check_timings(2.3, 2.1))
    assert result.returncode == 0, result.stdout
    summary = (tmp_path / "seed1.md").read_text()
    assert "| clocks.phase_check.beat | 2.30 |" in summary
    assert "| clocks.phase_check.beat_half | 2.10 |" in summary
    assert "| skew, fast or slow, bound 0.50 | 0.20 |" in summary

    result = skew_report(tmp_path, "seed2", phase_check_timings(3.0, 0.5))
    assert result.returncode == 1
    assert "report: seed2: FAIL" in result.stdout
    assert ("skew of clocks.phase_check.beat and clocks.phase_check.beat_half into posedge right_proc_clk: "
            "2.50 ns against 0.50 ns") in result.stdout


def test_report_phase_check_nets_missing(tmp_path):
    result = skew_report(tmp_path, "seed1", phase_check_timings(2.3, 2.1)[:1])
    assert result.returncode == 1
    assert "report: seed1: FAIL" in result.stdout
    assert "net clocks.phase_check.beat_half is not in detailed_net_timings" in result.stdout
    assert "| skew, fast or slow, bound 0.50 | missing |" in (tmp_path / "seed1.md").read_text()

    timings = phase_check_timings(2.3, 2.1)
    timings[0]["endpoints"].pop()
    result = skew_report(tmp_path, "seed2", timings)
    assert result.returncode == 1
    assert "net clocks.phase_check.beat has 0 endpoints on posedge right_proc_clk, expected one" in result.stdout

    result = skew_report(tmp_path, "seed3", None)
    assert result.returncode == 1
    assert "report.json has no 'detailed_net_timings' section" in result.stdout


# Placement picture

def test_placement_png(tmp_path):
    netlist = {"modules": {"top": {"cells": {
        "left.a": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA"}},
        "ram": {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X10/Y20/EBR"}}}}}}
    (tmp_path / "routed.json").write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, os.path.join(HERE, "placement_png.py"),
                             str(tmp_path / "routed.json"), str(tmp_path / "out.png")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_placement_png_unplaced(tmp_path):
    netlist = {"modules": {"top": {"cells": {"a": {"type": "TRELLIS_COMB", "attributes": {}}}}}}
    (tmp_path / "routed.json").write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, os.path.join(HERE, "placement_png.py"),
                             str(tmp_path / "routed.json"), str(tmp_path / "out.png")],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_report_crossing_bounds(tmp_path):
    table = tmp_path / "crossings.csv"
    table.write_text("from,to,max_ns,method\nposedge left_proc_clk,posedge right_proc_clk,1.0,strobe\n")
    run = checked(make_run(tmp_path / "seed1", good_log(), good_report()))
    run.check_crossings(report.read_bounds(str(table)))
    assert "crossing posedge left_proc_clk -> posedge right_proc_clk: 1.65 ns against 1.00 ns" in run.problems
    table.write_text("from,to,max_ns,method\n")
    run = checked(make_run(tmp_path / "seed2", good_log(), good_report()))
    run.check_crossings(report.read_bounds(str(table)))
    assert any("is not in the crossing table" in problem for problem in run.problems)


def test_report_vco_out_of_range(tmp_path):
    extra = "Info:     Derived VCO frequency 960.0 MHz of PLL 'left_link_pll' is out of legal range [400MHz, 800MHz]"
    run = checked(make_run(tmp_path / "seed1", good_log(extra=extra), good_report()))
    assert any("out of legal range" in problem for problem in run.problems)


def test_report_clock_alias(tmp_path):
    log = good_log().replace("$glbnet$right_proc_clk", "$glbnet$proc_clk[1]")
    data = good_report()
    data["fmax"]["$glbnet$proc_clk[1]"] = data["fmax"].pop("$glbnet$right_proc_clk")
    path = make_run(tmp_path / "seed1", log, data)
    assert "right_proc_clk: no Fmax in the final timing report" in checked(path).problems
    netnames = {"proc_clk": {"bits": [6, 7]}, "right_proc_clk": {"bits": [7]}}
    (tmp_path / "netlist.json").write_text(json.dumps({"modules": {"top": {"netnames": netnames}}}))
    (tmp_path / "seed1" / "netlist.path").write_text(str(tmp_path / "netlist.json"))
    assert checked(path).passed


# Parameter overrides of a synthesized top

ROTATION = os.path.join(os.path.dirname(HERE), "rtl", "chain", "fft_rotate_trivial.sv")


def synthesize(unit, out, reader="slang"):
    environment = dict(os.environ, FLOW_READER=reader)
    return subprocess.run([os.path.join(HERE, "synth.sh"), unit, str(out), ROTATION],
                          capture_output=True, text=True, env=environment)


def test_synth_parameter_override(tmp_path):
    result = synthesize("fft_rotate_trivial:IN_WIDTH=5,OUT_WIDTH=6", tmp_path)
    assert result.returncode == 0, result.stderr
    ports = json.loads((tmp_path / "fft_rotate_trivial.json").read_text())["modules"]["fft_rotate_trivial"]["ports"]
    assert len(ports["in_re"]["bits"]) == 5
    assert len(ports["out_re"]["bits"]) == 6


def test_synth_unknown_parameter(tmp_path):
    result = synthesize("fft_rotate_trivial:NO_SUCH=5", tmp_path)
    assert result.returncode == 2
    assert "no parameter NO_SUCH" in result.stderr


def test_synth_override_needs_slang(tmp_path):
    result = synthesize("fft_rotate_trivial:IN_WIDTH=5", tmp_path, reader="verilog")
    assert result.returncode == 2


# Clock-crossing check

ONE = "00000000000000000000000000000001"
PAIRS = ("from,to,max_ns,method,destination,source,guard\n"
         "posedge ctrl_clk,posedge acc_clk,12.5,levels,,,\n"
         "posedge acc_clk,posedge ctrl_clk,20.0,levels,,,\n"
         "<async>,posedge acc_clk,none,pins,,,\n")


class Design:
    # A small netlist of two PLL clocks in the form that synth_ecp5 writes

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.netnames = {}
        self.next = 2
        self.port("ref_clk", "input")
        self.net("ctrl_clk")
        self.net("acc_clk")
        self.cell("pll", "EHXPLLL", {"CLKI": ("input", "ref_clk"), "CLKOP": ("output", "ctrl_clk"),
                                     "CLKOS": ("output", "acc_clk"), "CLKFB": ("input", "ctrl_clk")})

    def net(self, name):
        if name not in self.netnames:
            self.netnames[name] = {"hide_name": 0, "bits": [self.next], "attributes": {}}
            self.next += 1
        return self.netnames[name]["bits"][0]

    def port(self, name, direction):
        self.ports[name] = {"direction": direction, "bits": [self.net(name)]}

    def cell(self, name, kind, pins, parameters=None, src=""):
        self.cells[name] = {
            "type": kind, "parameters": parameters or {}, "attributes": {"src": src} if src else {},
            "port_directions": {pin: direction for pin, (direction, _) in pins.items()},
            "connections": {pin: [self.net(net) if net not in ("0", "1") else net] for pin, (_, net) in pins.items()}}

    def flop(self, q, clock, d, src="rtl/unit.sv:1.1"):
        self.cell(f"{q}_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": ("input", clock), "DI": ("input", d),
                                                      "LSR": ("input", "0"), "Q": ("output", q)}, src=src)

    def lut(self, out, *inputs):
        pins = {pin: ("input", net) for pin, net in zip("ABCD", inputs)}
        pins["Z"] = ("output", out)
        self.cell(f"{out}_LUT4_Z", "LUT4", pins)

    def synchronizer(self, scope, clock, d, reset=None):
        if reset is None:
            self.flop(f"{scope}.meta", clock, d, "rtl/common/sync_2ff.sv:18.5")
            self.flop(f"{scope}.stable", clock, f"{scope}.meta", "rtl/common/sync_2ff.sv:18.5")
        else:
            self.reset_flop(f"{scope}.meta", clock, d, reset, "rtl/common/sync_2ff.sv:18.5")
            self.reset_flop(f"{scope}.stable", clock, f"{scope}.meta", reset, "rtl/common/sync_2ff.sv:18.5")

    def reset_flop(self, q, clock, d, reset, src="rtl/unit.sv:1.1"):
        self.cell(f"{q}_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": ("input", clock), "DI": ("input", d),
                                                      "LSR": ("input", reset), "Q": ("output", q)},
                  parameters={"SRMODE": "ASYNC"}, src=src)

    def reset_sync(self, scope, clock, reset):
        self.reset_flop(f"{scope}.chain[0]", clock, "0", reset, "rtl/common/reset_sync.sv:18.5")

    def write(self, path):
        module = {"attributes": {"top": ONE}, "ports": self.ports, "cells": self.cells, "netnames": self.netnames}
        path.write_text(json.dumps({"modules": {"top": module}}))
        return str(path)


def crossings(tmp_path, design, rows=""):
    table = tmp_path / "crossings.csv"
    table.write_text(PAIRS + rows)
    netlist = design.write(tmp_path / "netlist.json")
    result = subprocess.run([sys.executable, os.path.join(HERE, "crossing_check.py"), "--table", str(table), netlist],
                            capture_output=True, text=True)
    assert result.stdout.splitlines()[-1].endswith(" failed"), result.stdout + result.stderr
    return result


def synchronized():
    design = Design()
    design.flop("level", "ctrl_clk", "level_next")
    design.lut("level_next", "level")
    design.synchronizer("unit.level_sync", "acc_clk", "level")
    design.flop("used", "acc_clk", "unit.level_sync.stable")
    return design


def test_crossing_synchronized(tmp_path):
    result = crossings(tmp_path, synchronized())
    assert result.returncode == 0, result.stdout
    assert "| sync_2ff (level) | 1 |" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 passed, 0 failed"


def test_crossing_reset_sync_row(tmp_path):
    design = Design()
    design.flop("request", "ctrl_clk", "request_next")
    design.lut("request_next", "request")
    design.cell("unit.reset.chain_TRELLIS_FF_Q", "TRELLIS_FF",
                {"CLK": ("input", "acc_clk"), "DI": ("input", "0"), "LSR": ("input", "request"),
                 "Q": ("output", "unit.reset.chain")},
                parameters={"SRMODE": "ASYNC"}, src="rtl/common/reset_sync.sv:20.5")
    rows = "posedge ctrl_clk,posedge acc_clk,12.5,reset,unit.reset.*,request,request held for the whole reset\n"
    result = crossings(tmp_path, design, rows)
    assert result.returncode == 0, result.stdout
    assert "| reset_sync | 1 |" in result.stdout
    assert "Rows used: 1 of 1." in result.stdout


def test_crossing_unsynchronized(tmp_path):
    design = synchronized()
    design.flop("raw", "acc_clk", "level")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert "FAIL unsynchronized crossing into raw (acc_clk) from level" in result.stdout


def test_crossing_first_stage_feeds_logic(tmp_path):
    design = synchronized()
    design.lut("early", "unit.level_sync.meta")
    design.flop("early_seen", "acc_clk", "early")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert "first stage unit.level_sync.meta also drives LUT4" in result.stdout


def test_crossing_logic_before_first_stage(tmp_path):
    design = synchronized()
    design.flop("other", "ctrl_clk", "level")
    design.lut("either", "level", "other")
    design.synchronizer("unit.either_sync", "acc_clk", "either")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert ("FAIL first stage unit.either_sync.meta (acc_clk) takes LUT4 either_LUT4_Z of level, other, "
            "not one flop through wiring") in result.stdout
    listed = ("posedge ctrl_clk,posedge acc_clk,12.5,logic before synchronizer,unit.either_sync.*,*,"
              "other set only while level is held\n")
    result = crossings(tmp_path, design, listed)
    assert result.returncode == 0, result.stdout
    assert "| sync_2ff (level), listed logic | 1 |" in result.stdout
    quasi = listed.replace("logic before synchronizer", "quasi-static")
    assert crossings(tmp_path, design, quasi).returncode == 1


def test_crossing_lock_and_pin_alone(tmp_path):
    design = synchronized()
    design.cell("lock_pll", "EHXPLLL", {"CLKI": ("input", "ref_clk"), "LOCK": ("output", "lock")})
    design.port("flag_pin", "input")
    design.synchronizer("unit.lock_sync", "acc_clk", "lock")
    design.synchronizer("unit.pin_sync", "acc_clk", "flag_pin")
    result = crossings(tmp_path, design)
    assert result.returncode == 0, result.stdout
    assert "First stages fed through listed logic: 0." in result.stdout
    design.lut("unlocked", "lock")
    design.synchronizer("unit.unlocked_sync", "acc_clk", "unlocked")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert ("FAIL first stage unit.unlocked_sync.meta (acc_clk) takes LUT4 unlocked_LUT4_Z of lock_pll.LOCK, "
            "not one flop through wiring") in result.stdout


def test_crossing_listed_and_stale_rows(tmp_path):
    design = synchronized()
    design.flop("raw", "acc_clk", "level")
    listed = "posedge ctrl_clk,posedge acc_clk,12.5,quasi-static,raw,level,level held while the unit is idle\n"
    assert crossings(tmp_path, design, listed).returncode == 0
    stale = listed + "posedge ctrl_clk,posedge acc_clk,12.5,quasi-static,gone,level,no such register\n"
    result = crossings(tmp_path, design, stale)
    assert result.returncode == 1
    assert "matches no crossing" in result.stdout
    wrong = listed.replace("12.5", "10.0")
    assert "differs from the pair's 12.5" in crossings(tmp_path, design, wrong).stdout
    backwards = listed.replace("posedge ctrl_clk,posedge acc_clk", "posedge acc_clk,posedge ctrl_clk").replace(
        "12.5", "20.0")
    assert crossings(tmp_path, design, backwards).returncode == 1


def test_crossing_bus_of_separate_synchronizers(tmp_path):
    design = Design()
    for bit in range(2):
        design.netnames.setdefault("count", {"hide_name": 0, "bits": [], "attributes": {}})
        design.flop(f"count_{bit}", "ctrl_clk", f"count_{bit}")
        design.netnames["count"]["bits"].append(design.net(f"count_{bit}"))
        design.synchronizer(f"unit.count_sync_{bit}", "acc_clk", f"count_{bit}")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert "bit of bus count (ctrl_clk) synchronized on its own into acc_clk" in result.stdout
    listed = "posedge ctrl_clk,posedge acc_clk,12.5,independent levels,unit.count_sync_*,count[*],two flags\n"
    assert crossings(tmp_path, design, listed).returncode == 0


def test_crossing_pin_and_clock_from_logic(tmp_path):
    design = Design()
    design.port("flag_pin", "input")
    design.flop("flag", "acc_clk", "flag_pin")
    result = crossings(tmp_path, design)
    assert "FAIL unsynchronized crossing into flag (acc_clk) from flag_pin" in result.stdout
    listed = "<async>,posedge acc_clk,none,source-synchronous,flag,flag_pin,pin strapped\n"
    assert crossings(tmp_path, design, listed).returncode == 0
    design.lut("gated_clk", "acc_clk", "flag")
    design.flop("gated", "gated_clk", "flag")
    result = crossings(tmp_path, design, listed)
    assert result.returncode == 1
    assert "gated: clock gated_clk comes from LUT4" in result.stdout


def test_crossing_unknown_cell_and_bad_table(tmp_path):
    design = synchronized()
    design.cell("latch", "TRELLIS_LATCH", {"D": ("input", "level"), "Q": ("output", "latched")})
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert "1 cells of type TRELLIS_LATCH, which the check cannot classify" in result.stdout
    (tmp_path / "old.csv").write_text("from,to,max_ns,method\n")
    result = subprocess.run([sys.executable, os.path.join(HERE, "crossing_check.py"), "--table",
                             str(tmp_path / "old.csv"), str(tmp_path / "netlist.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no column destination, guard, source" in result.stdout


def test_crossing_registered_multiplier(tmp_path):
    design = synchronized()
    design.cell("product", "MULT18X18D", {"A0": ("input", "level"), "B0": ("input", "level"),
                                          "CLK0": ("input", "acc_clk"), "P0": ("output", "product_bit")},
                parameters={"REG_INPUTA_CLK": "CLK0"})
    design.flop("product_seen", "acc_clk", "product_bit")
    result = crossings(tmp_path, design)
    assert result.returncode == 1
    assert "FAIL unsynchronized crossing into product (acc_clk) from level" in result.stdout


def reset_domains(synchronized_reset):
    # An accumulator flag cleared by a reset that the accumulator clock can
    # assert, read by a sequencer of the control clock
    design = Design()
    design.port("rst_n", "input")
    design.reset_sync("control_reset", "ctrl_clk", "rst_n")
    design.reset_sync("acc_reset", "acc_clk", "rst_n")
    acc_rst = "acc_reset.chain[0]"
    if synchronized_reset:
        design.synchronizer("unit.acc_rst_sync", "ctrl_clk", acc_rst, reset="control_reset.chain[0]")
        acc_rst = "unit.acc_rst_sync.stable"
    design.lut("unit.any_rst", "control_reset.chain[0]", acc_rst)
    design.reset_sync("unit.ctrl_reset", "ctrl_clk", "unit.any_rst")
    design.lut("unit.busy_next", "unit.busy")
    design.reset_flop("unit.busy", "ctrl_clk", "unit.busy_next", "unit.ctrl_reset.chain[0]")

    # Clear a status flag with the board reset alone, and keep a word without reset
    design.reset_sync("status_reset", "ctrl_clk", "rst_n")
    design.reset_flop("status.flag", "ctrl_clk", "status.flag", "status_reset.chain[0]")
    design.lut("sequencer.state_next", "sequencer.state", "unit.busy", "status.flag")
    design.reset_flop("sequencer.state", "ctrl_clk", "sequencer.state_next", "control_reset.chain[0]")
    design.flop("sequencer.word", "ctrl_clk", "unit.busy")
    return design


def test_crossing_reset_domain(tmp_path):
    result = crossings(tmp_path, reset_domains(False))
    assert result.returncode == 1
    assert ("FAIL reset domain crossing into sequencer.state (ctrl_clk, reset by control_reset.chain[0]) from "
            "unit.busy, cleared by unit.ctrl_reset.chain[0], which acc_clk can assert alone") in result.stdout
    assert result.stdout.count("FAIL") == 1, result.stdout
    listed = "<async>,posedge ctrl_clk,none,reset domain,sequencer.state,unit.busy,busy read only while idle\n"
    pair = "<async>,posedge ctrl_clk,none,pins,,,\n"
    result = crossings(tmp_path, reset_domains(False), pair + listed)
    assert result.returncode == 0, result.stdout
    assert "| reset domain | 1 |" in result.stdout
    clocked = listed.replace("<async>", "posedge ctrl_clk").replace("none", "20.0")
    pair = "posedge ctrl_clk,posedge ctrl_clk,20.0,levels,,,\n"
    assert crossings(tmp_path, reset_domains(False), pair + clocked).returncode == 1


def test_crossing_reset_domain_synchronized(tmp_path):
    result = crossings(tmp_path, reset_domains(True))
    assert result.returncode == 0, result.stdout
    assert "reset domain" not in result.stdout
    assert "| sync_2ff (level) | 1 |" in result.stdout


def test_crossing_table_is_read_by_the_report():
    table = os.path.join(HERE, "crossings.csv")
    rows, problems = crossing_check.read_table(table)
    assert not problems
    bounds = report.read_bounds(table)
    assert all(bounds[(row.start, row.end)] == (None if row.bound == "none" else float(row.bound)) for row in rows)


def test_glob_keeps_brackets():
    assert crossing_check.glob_match("sides[0].*.meta[*]", "sides[0].unit.meta[3]")
    assert not crossing_check.glob_match("sides[0].*", "sides0.unit")
    assert not crossing_check.glob_match("a*b*c", "acb")


# Compare with the shipping image

# The tests compare two folders, because the planted-fault copies carry no
# git history to read a commit from


@pytest.fixture(scope="module")
def shipping_tree(tmp_path_factory):
    folder = tmp_path_factory.mktemp("shipping")
    for name in ("flow", "rtl"):
        shutil.copytree(os.path.join(os.path.dirname(HERE), name), folder / name,
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    return folder


def shipping_compare(tree, against):
    result = subprocess.run([sys.executable, os.path.join(HERE, "shipping_compare.py"), "--against", str(against),
                             "--tree", str(tree)], capture_output=True, text=True)
    assert result.stdout.splitlines()[-1].endswith(" failed"), result.stdout + result.stderr
    return result


def planted(tmp_path, shipping_tree, path, old, new):
    tree = tmp_path / "tree"
    shutil.copytree(shipping_tree, tree)
    text = (tree / path).read_text()
    assert text.count(old) == 1
    (tree / path).write_text(text.replace(old, new))
    return tree


def test_shipping_compare_unchanged(shipping_tree):
    result = shipping_compare(shipping_tree, shipping_tree)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "11 passed, 0 failed"


def test_shipping_compare_moved_pin(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "flow/mmc_top.lpf", 'COMP "adc_lane[0]" SITE "H5"',
                   'COMP "adc_lane[0]" SITE "C4"')
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert f"FAIL pin, adc_lane[0]: H5 in {shipping_tree}, C4 in {tree}" in result.stdout
    assert result.stdout.splitlines()[-1] == "10 passed, 1 failed"


def test_shipping_compare_changed_io_type(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "flow/mmc_top.lpf", '"host_miso" IO_TYPE=LVCMOS33',
                   '"host_miso" IO_TYPE=LVCMOS25')
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert "FAIL I/O buffer, host_miso: DRIVE=8 IO_TYPE=LVCMOS33 in" in result.stdout
    assert f"FAIL bank voltage, bank 1: 3.3 V in {shipping_tree}, 2.5/3.3 V in {tree}" in result.stdout


def test_shipping_compare_changed_frequency(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "flow/mmc_top.lpf", '"left_proc_clk" 120.0 MHz',
                   '"left_proc_clk" 125.0 MHz')
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert f"FAIL clock constraint, NET left_proc_clk: 120 MHz in {shipping_tree}, 125 MHz in {tree}" in result.stdout
    assert result.stdout.splitlines()[-1] == "10 passed, 1 failed"


def test_shipping_compare_moved_region(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "flow/floorplan.py", '"left_link": (0, 34, 24, 95)',
                   '"left_link": (0, 30, 24, 95)')
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert (f"FAIL region, sides[0].link.: left_link x 0 to 24, y 34 to 95 in {shipping_tree}, "
            f"left_link x 0 to 24, y 30 to 95 in {tree}") in result.stdout
    assert "FAIL region, sides[0].chain.output_order.:" in result.stdout
    assert result.stdout.splitlines()[-1] == "10 passed, 1 failed"


def test_shipping_compare_changed_pll(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "rtl/top/mmc_clocks.sv", ".CLKOP_DIV    (10)", ".CLKOP_DIV    (9)")
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert "FAIL clock primitive, rtl/top/mmc_clocks.sv EHXPLLL control_pll:" in result.stdout


def test_shipping_compare_unread_statement(tmp_path, shipping_tree):
    tree = planted(tmp_path, shipping_tree, "flow/mmc_top.lpf", "SYSCONFIG CONFIG_IOVOLTAGE=3.3;",
                   "SYSCONFIG CONFIG_IOVOLTAGE=3.3;\n3.3 VOLTS;")
    result = shipping_compare(tree, shipping_tree)
    assert result.returncode == 1
    assert "FAIL constraint file, " in result.stdout and "cannot read '3.3 VOLTS'" in result.stdout


# Model record check

RECORD = os.path.join(os.path.dirname(HERE), "runs", "model-default-calibration", "model.sha256")


def model_record(root, record, *options):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(HERE), "scripts", "model_record.py"),
                             str(record), "--root", str(root), *options], capture_output=True, text=True)
    return result


def model_copy(tmp_path):
    # Write a record of the tree's own model files, so the tests hold whatever the model becomes
    root = tmp_path / "tree"
    (root / "model").mkdir(parents=True)
    lines = []
    for line in open(RECORD):
        path = line.split()[1]
        shutil.copy(os.path.join(os.path.dirname(HERE), path), root / path)
        digest = hashlib.sha256((root / path).read_bytes()).hexdigest()
        lines.append(f"{digest}  {path}\n")
    record = tmp_path / "model.sha256"
    record.write_text("".join(lines))
    return root, record


def test_model_record_stands(tmp_path):
    root, record = model_copy(tmp_path)
    result = model_record(root, record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "model_record: the record stands" in result.stdout
    assert "imports model/__init__.py, model/calibration.py, model/chain.py" in result.stdout


def test_model_record_edited_listed_file(tmp_path):
    root, record = model_copy(tmp_path)
    with open(root / "model" / "fft.py", "a") as handle:
        handle.write("\nEXTRA_STAGE = 0\n")
    result = model_record(root, record)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "model_record: model/fft.py differs from the record" in result.stdout
    assert "the record does not stand" in result.stdout


def test_model_record_unlisted_import(tmp_path):
    root, record = model_copy(tmp_path)
    lines = [line for line in open(record) if not line.endswith(" model/chain.py\n")]
    record.write_text("".join(lines))
    result = model_record(root, record)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FAIL, model/chain.py is imported by model.quality but not listed in the record" in result.stdout


def test_model_record_import_inside_function(tmp_path):
    package = tmp_path / "tree" / "probe"
    package.mkdir(parents=True)
    (package / "__init__.py").write_text("")
    (package / "main.py").write_text("import argparse\n\nfrom . import first\n\n\ndef run():\n"
                                     "    from .second import VALUE\n    return VALUE\n\n\n"
                                     "argparse.ArgumentParser().parse_args()\n")
    (package / "first.py").write_text("VALUE = 1\n")
    (package / "second.py").write_text("VALUE = 2\n")
    record = tmp_path / "probe.sha256"
    record.write_text(subprocess.run(["sha256sum", "probe/__init__.py", "probe/main.py", "probe/first.py"],
                                     cwd=tmp_path / "tree", capture_output=True, text=True, check=True).stdout)
    result = model_record(tmp_path / "tree", record, "--entry", "probe.main")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FAIL, probe/second.py is imported by probe.main but not listed in the record" in result.stdout


def test_model_record_trace_fails(tmp_path):
    root, record = model_copy(tmp_path)
    result = model_record(root, record, "--entry", "model.absent")
    assert result.returncode == 2
    assert "FAIL, the import trace did not run" in result.stdout


# Release targets of the Makefile, run on the one step that takes under a
# second, the model record's, in a git repository of their own made of the
# files that step reads, because the planted-fault copies carry no git
# history. The model and its record come from model_copy, so the record
# stands whatever the model becomes and the step never starts the long run.


RELEASE_FILES = ["Makefile", "scripts/model_record.py", "scripts/release_summary.py"]


def release_tree(tmp_path):
    tree, record = model_copy(tmp_path)
    for path in RELEASE_FILES:
        (tree / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(os.path.dirname(HERE), path), tree / path)
    git = ["git", "-c", "user.name=flow test", "-c", "user.email=flow-test@localhost"]
    for command in (["init", "-q"], ["add", "-A"], ["commit", "-q", "-m", "release targets"]):
        subprocess.run(git + command, cwd=tree, capture_output=True, text=True, check=True)
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=tree, capture_output=True, text=True,
                          check=True).stdout.strip()
    return tree, head


def release_make(tmp_path, tree, *arguments, record=None):
    # Without the calling make's job server and flags, because make test runs these tests
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    return subprocess.run(["make", "--no-print-directory", f"BUILD={tmp_path / 'build'}",
                           "RELEASE_STEPS=model-long-release",
                           f"MODEL_RECORD={record or tmp_path / 'model.sha256'}", *arguments],
                          cwd=tree, env=environment, capture_output=True, text=True)


def test_release_from_clean_checkout(tmp_path):
    tree, head = release_tree(tmp_path)
    result = release_make(tmp_path, tree, "release")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS model-long-release: exit 0, last count 1 passed, 0 failed" in result.stdout
    release = tmp_path / "build" / "release"
    assert (release / "commit").read_text() == head + "\n"
    assert f"Release run of commit {head}\n" in (release / "summary.md").read_text()
    assert "| model-long-release | PASS |" in (release / "summary.md").read_text()


def test_release_refuses_uncommitted_changes(tmp_path):
    tree, head = release_tree(tmp_path)
    with open(tree / "model" / "fft.py", "a") as handle:
        handle.write("\n")
    result = release_make(tmp_path, tree, "release")
    assert result.returncode != 0
    assert "release: the checkout has uncommitted changes" in result.stdout
    assert not (tmp_path / "build" / "release").exists()


def test_release_runs_marks_uncommitted_changes(tmp_path):
    tree, head = release_tree(tmp_path)
    (tree / "notes.txt").write_text("untracked\n")
    result = release_make(tmp_path, tree, "release-runs")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "build" / "release" / "commit").read_text() == head + " with uncommitted changes\n"


def test_release_runs_failing_step(tmp_path):
    tree, head = release_tree(tmp_path)
    result = release_make(tmp_path, tree, "release-runs", record=tmp_path / "absent.sha256")
    assert result.returncode != 0
    assert "FAIL model-long-release: exit 2, last count 0 passed, 1 failed" in result.stdout
    assert (tmp_path / "build" / "release" / "model-long-release.status").read_text().strip() == "2"


def test_release_step_alone(tmp_path):
    tree, head = release_tree(tmp_path)
    result = release_make(tmp_path, tree, "release-model-long-release")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 passed, 0 failed" in (tmp_path / "build" / "release" / "model-long-release.log").read_text()
    failed = release_make(tmp_path, tree, "release-model-long-release", record=tmp_path / "absent.sha256")
    assert failed.returncode != 0
    assert (tmp_path / "build" / "release" / "model-long-release.status").read_text().strip() == "2"


def test_release_unknown_step(tmp_path):
    tree, head = release_tree(tmp_path)
    result = release_make(tmp_path, tree, "release-absent")
    assert result.returncode != 0
    assert "No rule to make target 'release-absent'" in result.stderr
    assert not (tmp_path / "build" / "release").exists()


# Unit size table


def test_unit_sizes_lut_positions():
    figures = unit_sizes.weigh({"LUT4": 10, "CCU2C": 3, "TRELLIS_DPR16X4": 1, "TRELLIS_FF": 5, "DP16KD": 2,
                                "MULT18X18D": 1, "EHXPLLL": 1}, "test")
    assert figures == {"LUT4": 22, "FF": 5, "DP16KD": 2, "MULT18X18D": 1}


def test_unit_sizes_unknown_cell():
    with pytest.raises(unit_sizes.SizeError, match="cannot count cell type PFUMX"):
        unit_sizes.weigh({"LUT4": 1, "PFUMX": 4}, "test")


def test_unit_sizes_flat_statistics(tmp_path):
    text = "=== mmc_top ===\n\n   40 wires\n   14 cells\n     3   CCU2C\n     6   LUT4\n     5   TRELLIS_FF\n\n"
    (tmp_path / "stat.txt").write_text(text)
    assert unit_sizes.read_flat(str(tmp_path / "stat.txt")) == {"LUT4": 12, "FF": 5, "DP16KD": 0, "MULT18X18D": 0}
    (tmp_path / "stat.txt").write_text(text.replace("6   LUT4", "7   LUT4"))
    with pytest.raises(unit_sizes.SizeError, match="does not add up"):
        unit_sizes.read_flat(str(tmp_path / "stat.txt"))


def test_unit_sizes_hierarchy(tmp_path):
    modules = {
        "\\mmc_top": {"num_cells_by_type": {"LUT4": 2, "chain$mmc_top.sides[0].chain": 1}},
        "\\chain$mmc_top.sides[0].chain": {"num_cells_by_type": {"LUT4": 5, "fft$mmc_top.sides[0].chain.forward": 2}},
        "\\fft$mmc_top.sides[0].chain.forward": {"num_cells_by_type": {"MULT18X18D": 3, "TRELLIS_FF": 1}},
    }
    (tmp_path / "stat.json").write_text(json.dumps({"modules": modules}))
    units, total = unit_sizes.read_hierarchy(str(tmp_path / "stat.json"))
    assert units["sides[0].chain"] == ("chain", {"LUT4": 5, "FF": 2, "DP16KD": 0, "MULT18X18D": 6})
    assert units["mmc_top (own cells)"][1]["LUT4"] == 2
    assert total == {"LUT4": 7, "FF": 2, "DP16KD": 0, "MULT18X18D": 6}


def test_unit_sizes_growth_over_bar():
    shipping = {"LUT4": 48984, "FF": 48780, "DP16KD": 164, "MULT18X18D": 112}
    upgrade = {"LUT4": 48984 + 4899, "FF": 60000, "DP16KD": 180, "MULT18X18D": 123}
    verdicts = {resource: (growth, limit, met) for resource, growth, limit, met in unit_sizes.judge(shipping, upgrade)}
    assert verdicts == {"LUT4": (4899, 4898, False), "DP16KD": (16, 16, True), "MULT18X18D": (11, 11, True)}


# Phase check pinning in the floorplan

class FakeCell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.bel = None
        self.attributes = {}

    def setAttr(self, key, value):
        self.attributes[key] = value


class FakePort:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class FakeNet:
    def __init__(self, driver, users):
        self.driver = driver
        self.users = users


class FakeContext:
    def __init__(self, cells, nets):
        self.cells = [(cell.name, cell) for cell in cells]
        self.nets = list(nets.items())

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        pass

    def constrainCellToRegion(self, cell, region):
        pass


def phase_check_netlist(beat_name="clocks.phase_check.beat"):
    prefix = "clocks.phase_check."
    cells = {name: FakeCell(prefix + name, kind) for name, kind in [
        ("toggle", "TRELLIS_FF"), ("inverter", "TRELLIS_COMB"), ("copy", "TRELLIS_FF"),
        ("sample_beat", "TRELLIS_FF"), ("sample_half", "TRELLIS_FF")]}
    nets = {
        beat_name: FakeNet(FakePort(cells["toggle"], "Q"), [
            FakePort(cells["inverter"], "A"), FakePort(cells["copy"], "DI"), FakePort(cells["sample_beat"], "DI")]),
        prefix + "beat_half": FakeNet(FakePort(cells["copy"], "Q"), [FakePort(cells["sample_half"], "DI")]),
        prefix + "beat_next": FakeNet(FakePort(cells["inverter"], "F"), [FakePort(cells["toggle"], "DI")]),
    }
    return cells, FakeContext(cells.values(), nets)


def run_floorplan(ctx):
    path = os.path.join(HERE, "floorplan.py")
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), {"ctx": ctx, "__name__": "__main__"})


def test_floorplan_pins_phase_check():
    cells, ctx = phase_check_netlist()
    run_floorplan(ctx)
    bels = {name: cell.attributes.get("BEL") for name, cell in cells.items()}
    assert bels == {"toggle": "X37/Y36/SLICEA.FF0", "inverter": "X37/Y36/SLICEA.K0",
                    "copy": "X39/Y36/SLICEA.FF0", "sample_beat": "X38/Y36/SLICEA.FF0",
                    "sample_half": "X38/Y36/SLICEA.FF1"}


def test_floorplan_fails_on_renamed_phase_check():
    _, ctx = phase_check_netlist(beat_name="clocks.phase_check.toggle")
    with pytest.raises(RuntimeError, match="phase check nets are missing"):
        run_floorplan(ctx)
