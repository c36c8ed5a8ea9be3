import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
VARIANTS = ["good", "rectangle", "wrong_pin", "notch_cell", "halo_cell", "crossing_chain", "synchronizer_end"]


def openroad_python(script, *arguments):
    command = ["openroad", "-python", "-no_init", "-exit", str(script), "--", *[str(item) for item in arguments]]
    return subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)


def check_floorplan(database, settings, only, *extra):
    result = openroad_python(ROOT / "scripts/check_floorplan.py", database, "--root", settings, "--only", only, *extra)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+)\s+.*\s(PASS|FAIL)$", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
    return result, verdicts


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("floorplan")
    result = openroad_python(ROOT / "tests/cases/tiny_floorplan.py", folder, *VARIANTS)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


@pytest.fixture(scope="module")
def settings(tmp_path_factory):
    root = tmp_path_factory.mktemp("settings")
    (root / "flow/scripts").mkdir(parents=True)
    (root / "flow/scripts/floorplan.tcl").write_text(
        "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -halo_width_x 2.16 -halo_width_y 2.16\n")
    (root / "flow/scripts/place.tcl").write_text("set_routing_layers -signal M2-M7 -clock M4-M7\n")
    return root


# FLOORPLAN CHECK

def test_floorplan_good_tiny_design_passes(databases, settings):
    result, verdicts = check_floorplan(databases / "good.odb", settings, "outline,notch,pins,halo,macro_inside,routing_layers")
    assert result.returncode == 0, result.stdout
    assert set(verdicts.values()) == {"PASS"} and len(verdicts) == 6


@pytest.mark.parametrize("variant, check", [
    ("rectangle", "outline"),
    ("notch_cell", "notch"),
    ("wrong_pin", "pins"),
    ("halo_cell", "halo"),
])
def test_floorplan_rule_broken(databases, settings, variant, check):
    _, good = check_floorplan(databases / "good.odb", settings, check)
    result, verdicts = check_floorplan(databases / f"{variant}.odb", settings, check)
    assert good[check] == "PASS"
    assert verdicts[check] == "FAIL", result.stdout
    assert result.returncode == 1


@pytest.mark.parametrize("variant, line", [("crossing_chain", "scan_domains"), ("synchronizer_end", "scan_ends")])
def test_floorplan_scan_rule_broken(databases, settings, variant, line):
    _, good = check_floorplan(databases / "good.odb", settings, "scan")
    result, verdicts = check_floorplan(databases / f"{variant}.odb", settings, "scan")
    assert good[line] == "PASS"
    assert verdicts[line] == "FAIL", result.stdout
    assert result.returncode == 1


def test_floorplan_utilization_off_target(databases, settings):
    database = databases / "good.odb"
    result, verdicts = check_floorplan(database, settings, "utilization", "--floorplan", database)
    assert verdicts["utilization"] == "FAIL", result.stdout
    assert result.returncode == 1


def test_floorplan_missing_setting(databases, tmp_path):
    (tmp_path / "flow").mkdir()
    result, verdicts = check_floorplan(databases / "good.odb", tmp_path, "halo,routing_layers")
    assert verdicts == {"halo": "FAIL", "routing_layers": "FAIL"}, result.stdout
    assert result.returncode == 1


def test_floorplan_missing_database(settings, tmp_path):
    result, verdicts = check_floorplan(tmp_path / "3_place.odb", settings, "outline")
    assert result.returncode != 0
    assert "no such database" in result.stdout
    assert not verdicts


def test_floorplan_unreadable_database(settings, tmp_path):
    database = tmp_path / "3_place.odb"
    database.write_bytes(b"not a database\n" * 64)
    result, verdicts = check_floorplan(database, settings, "outline")
    assert result.returncode != 0
    assert not verdicts


def test_floorplan_abstract(databases, settings, tmp_path):
    good = ROOT / "tests/cases/abstract_good.lef"
    bad = tmp_path / "bad.lef"
    text = good.read_text().replace("RECT  17.268 0 17.292 0.096 ;", "RECT  17.268 5.0 17.292 5.096 ;")
    bad.write_text(text.replace("    LAYER OVERLAP ;", "    LAYER M2 ;\n      RECT 14.0 14.0 16.0 16.0 ;\n    LAYER OVERLAP ;"))
    result, verdicts = check_floorplan(databases / "good.odb", settings, "abstract", "--lef", good)
    assert verdicts == {"abstract": "PASS"}, result.stdout
    result, verdicts = check_floorplan(databases / "good.odb", settings, "abstract", "--lef", bad)
    assert verdicts == {"abstract": "FAIL"}, result.stdout
    assert "obstruction on M2 in the notch" in result.stdout and "pin irq on M5 lies off the L boundary" in result.stdout
    result, verdicts = check_floorplan(databases / "good.odb", settings, "abstract", "--lef", tmp_path / "absent.lef")
    assert verdicts == {"abstract": "FAIL"}, result.stdout


# RESET SIMULATION

PORTS = """
  input core_clk, core_rst_n, ref_valid, fb_clk, fb_rst_n, obs_valid, apb_clk, apb_rst_n;
  input apb_psel, apb_penable, apb_pwrite, scan_clk, test_mode, scan_en;
  input [47:0] ref_data;
  input [55:0] obs_data;
  input [13:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [3:0] apb_pstrb;
  input [2:0] apb_pprot;
  input [15:0] scan_in;
  output cap_trigger, apb_pready, apb_pslverr, irq;
  output [1:0] cap_phase;
  output [31:0] apb_prdata;
  output [15:0] scan_out;
  wire low, irq_n, irq_next;
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  assign cap_trigger = low;
  assign cap_phase = {2{low}};
  assign apb_pready = low;
  assign apb_pslverr = low;
  assign apb_prdata = {32{low}};
  assign scan_out = {16{low}};
  DFFHQNx1_ASAP7_75t_SL u_irq (.CLK(apb_clk), .D(irq_next), .QN(irq_n));
  INVx1_ASAP7_75t_L u_irq_out (.A(irq_n), .Y(irq));
"""
HEADER = ("module lomond_dpdo(core_clk, core_rst_n, ref_valid, ref_data, cap_trigger, cap_phase, fb_clk, fb_rst_n, "
          "obs_valid, obs_data, apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, "
          "apb_pstrb, apb_pprot, apb_pready, apb_prdata, apb_pslverr, irq, scan_clk, test_mode, scan_en, scan_in, "
          "scan_out);")


def tiny_netlist(path, irq_next):
    path.write_text(f"{HEADER}\n{PORTS}  assign irq_next = {irq_next};\nendmodule\n")
    return path


def reset_sim(netlist, work):
    command = [sys.executable, str(ROOT / "scripts/reset_sim.py"), str(netlist), "--work", str(work), "--timeout", "60"]
    return subprocess.run(command, capture_output=True, text=True, timeout=180, cwd=ROOT)


def test_reset_sim_known_output_passes(tmp_path):
    # The irq flop loads apb_rst_n, so it is known one cycle into reset.
    result = reset_sim(tiny_netlist(tmp_path / "known.v", "apb_rst_n"), tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert "RESET_SIM PASS" in result.stdout


def test_reset_sim_unknown_output_fails(tmp_path):
    # The irq flop loads its own output, so it never leaves X.
    result = reset_sim(tiny_netlist(tmp_path / "unknown.v", "irq"), tmp_path / "work")
    assert result.returncode == 1, result.stdout
    assert "irq unknown" in result.stdout
    assert "RESET_SIM FAIL" in result.stdout


def test_reset_sim_missing_netlist(tmp_path):
    result = reset_sim(tmp_path / "absent.v", tmp_path / "work")
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_reset_sim_compile_failure(tmp_path):
    netlist = tiny_netlist(tmp_path / "broken.v", "apb_rst_n")
    netlist.write_text(netlist.read_text().replace("TIELOx1_ASAP7_75t_R", "TIELOx9_ASAP7_75t_R"))
    result = reset_sim(netlist, tmp_path / "work")
    assert result.returncode == 1
    assert "compile failed" in result.stdout


# SCAN SHIFT SIMULATION

def scan_netlist(path, open_input=None):
    # Chain k holds k % 3 + 1 flops. Chain 4 has an inverter between flops and chain 7 a buffer, and the flop named by
    # open_input has its SI left open.
    lines = [HEADER, PORTS.split("  wire low")[0], "  wire low;", "  TIELOx1_ASAP7_75t_R u_tie (.L(low));"]
    for chain in range(16):
        previous = f"scan_in[{chain}]"
        for flop in range(chain % 3 + 1):
            if flop == 1 and chain in (4, 7):
                cell = "INVx1_ASAP7_75t_R" if chain == 4 else "BUFx2_ASAP7_75t_R"
                lines.append(f"  {cell} u_between_{chain} (.A({previous}), .Y(between_{chain}));")
                previous = f"between_{chain}"
            source = "" if (chain, flop) == open_input else previous
            lines.append(f"  SDFHx1_ASAP7_75t_R u_flop_{chain}_{flop} (.CLK(scan_clk), .D(low), .SE(scan_en), "
                         f".SI({source}), .QN(chain_{chain}_{flop}));")
            previous = f"chain_{chain}_{flop}"
        lines.append(f"  AND2x2_ASAP7_75t_R u_gate_{chain} (.A({previous}), .B(test_mode), .Y(scan_out[{chain}]));")
    path.write_text("\n".join(lines) + "\nendmodule\n")
    return path


def scan_shift_sim(netlist, work):
    command = [sys.executable, str(ROOT / "scripts/scan_shift_sim.py"), str(netlist), "--work", str(work),
               "--timeout", "60"]
    return subprocess.run(command, capture_output=True, text=True, timeout=180, cwd=ROOT)


def test_scan_shift_stitched_chains_pass(tmp_path):
    result = scan_shift_sim(scan_netlist(tmp_path / "stitched.v"), tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert len(re.findall(r"^chain +\d+ +length \d+ .* PASS$", result.stdout, re.MULTILINE)) == 16, result.stdout
    assert re.search(r"^chain +4 +length 2 +inverted +PASS$", result.stdout, re.MULTILINE), result.stdout
    assert re.search(r"^chain +7 +length 2 +true +PASS$", result.stdout, re.MULTILINE), result.stdout
    assert re.search(r"^chain +2 +length 3 +inverted +PASS$", result.stdout, re.MULTILINE), result.stdout


def test_scan_shift_open_input_fails(tmp_path):
    result = scan_shift_sim(scan_netlist(tmp_path / "broken.v", open_input=(10, 1)), tmp_path / "work")
    assert result.returncode == 1, result.stdout
    assert re.search(r"^chain +10 .*FAIL.*scan_out\[10\] unknown", result.stdout, re.MULTILINE), result.stdout
    assert len(re.findall(r"PASS$", result.stdout, re.MULTILINE)) == 15, result.stdout


def test_scan_shift_enable_missing_fails(tmp_path):
    # A flop whose SE is tied low loads D in place of SI, which the trace cannot see and the simulation must.
    netlist = scan_netlist(tmp_path / "no_enable.v")
    netlist.write_text(netlist.read_text().replace("u_flop_7_1 (.CLK(scan_clk), .D(low), .SE(scan_en)",
                                                   "u_flop_7_1 (.CLK(scan_clk), .D(low), .SE(low)"))
    result = scan_shift_sim(netlist, tmp_path / "work")
    assert result.returncode == 1, result.stdout
    assert re.search(r"^chain +7 +length 2 .*FAIL", result.stdout, re.MULTILINE), result.stdout
    assert len(re.findall(r"PASS$", result.stdout, re.MULTILINE)) == 15, result.stdout


def test_scan_shift_missing_netlist(tmp_path):
    result = scan_shift_sim(tmp_path / "absent.v", tmp_path / "work")
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_scan_shift_compile_failure(tmp_path):
    netlist = scan_netlist(tmp_path / "broken.v")
    netlist.write_text(netlist.read_text().replace(".Y(scan_out[3])", ".Z(scan_out[3])"))
    result = scan_shift_sim(netlist, tmp_path / "work")
    assert result.returncode == 1
    assert "compile failed" in result.stdout
