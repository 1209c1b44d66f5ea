#!/usr/bin/env python3
import argparse
import os

# LAYOUT
# Two spare clusters at (30, 30) and (90, 30) um in a 120 x 60 um die, with a
# dozen functional cells between them, all in DEF units.
DIE = (120000, 60000)
INV = "INVx2_ASAP7_75t_L"
NAND = "NAND2x1_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
CLUSTER = ((INV, 2), (NAND, 2), (FLOP, 1))
INPUTS = {INV: ["A"], NAND: ["A", "B"], FLOP: ["D", "SI", "SE"]}
CLUSTER_ORIGINS = ((27000, 29700), (87000, 29700))
TIE_FANOUT = 6
REACH = 50.0

REGISTERS = ["u_core.u_reg\\[%d\\]" % index for index in range(4)]
GATES = [("u_core.g_%d" % index, NAND if index % 2 else INV) for index in range(8)]
FUNCTIONAL_PLACES = [(15000, 12000), (45000, 12000), (75000, 48000), (105000, 48000),
                     (20000, 40000), (40000, 20000), (60000, 30000), (60000, 45000),
                     (80000, 15000), (100000, 20000), (100000, 40000), (10000, 50000)]
PORTS = (("clk", "INPUT", 0, 30000), ("scan_in", "INPUT", 0, 20000), ("scan_en", "INPUT", 0, 25000),
         ("in_a", "INPUT", 0, 40000), ("in_b", "INPUT", 0, 45000),
         ("scan_out", "OUTPUT", 120000, 20000), ("out_y", "OUTPUT", 120000, 40000))


class Layout:
    def __init__(self):
        self.cells = {}   # name -> [master, x, y]
        self.nets = {}    # name -> [(instance or PIN, pin)]

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for terms in self.nets.values():
            if (instance, pin) in terms:
                terms.remove((instance, pin))

    def remove(self, instance):
        del self.cells[instance]
        for terms in self.nets.values():
            terms[:] = [term for term in terms if term[0] != instance]


def plausible_layout():
    layout = Layout()

    # functional logic
    places = iter(FUNCTIONAL_PLACES)
    for name in REGISTERS:
        layout.cells[name] = [FLOP, *next(places)]
    for name, master in GATES:
        layout.cells[name] = [master, *next(places)]
    layout.cells["clkbuf_0_clk"] = ["BUFx4_ASAP7_75t_L", 60000, 27000]
    layout.connect("clk", "PIN", "clk")
    layout.connect("clk", "clkbuf_0_clk", "A")
    layout.connect("clknet_0_clk", "clkbuf_0_clk", "Y")
    chain = "scan_in"
    layout.connect(chain, "PIN", "scan_in")
    for index, name in enumerate(REGISTERS):
        layout.connect("clknet_0_clk", name, "CLK")
        layout.connect("scan_en", name, "SE")
        layout.connect(chain, name, "SI")
        chain = "q_%d" % index
        layout.connect(chain, name, "QN")
        layout.connect("n_%d" % index, name, "D")
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect(chain, "PIN", "scan_out")
    previous = "in_a"
    layout.connect("in_a", "PIN", "in_a")
    layout.connect("in_b", "PIN", "in_b")
    for index, (name, master) in enumerate(GATES):
        layout.connect(previous, name, "A")
        if master == NAND:
            layout.connect("in_b" if index == 1 else "q_%d" % (index // 2 - 1), name, "B")
        previous = "n_%d" % index if index < 4 else "m_%d" % index
        layout.connect(previous, name, "Y")
    layout.connect(previous, "PIN", "out_y")

    # taps, fill and decaps, none of them counted
    for index in range(4):
        layout.cells["TAP_%d" % index] = ["TAPCELL_ASAP7_75t_L", 1000 + 30000 * index, 270]
    layout.cells["FILLER_0_0"] = ["FILLER_ASAP7_75t_L", 2000, 270]
    layout.cells["FILLER_0_1"] = ["DECAPx1_ASAP7_75t_L", 3000, 270]

    # spares
    for cluster, (x, y) in enumerate(CLUSTER_ORIGINS):
        inputs = []
        number = 0
        for master, count in CLUSTER:
            for _ in range(count):
                name = "spare_%02d_%d" % (cluster, number)
                layout.cells[name] = [master, x + 1500 * (number % 3), y + 270 * (number // 3)]
                inputs += [(name, pin) for pin in INPUTS[master]]
                if master == FLOP:
                    layout.connect("clknet_0_clk", name, "CLK")
                number += 1
        for tie in range((len(inputs) + TIE_FANOUT - 2) // (TIE_FANOUT - 1)):
            name = "spare_%02d_tie%d" % (cluster, tie)
            layout.cells[name] = [TIE, x + 4500, y + 270 * tie]
            layout.connect(name, name, "L")
            for instance, pin in inputs[tie * (TIE_FANOUT - 1):(tie + 1) * (TIE_FANOUT - 1)]:
                layout.connect(name, instance, pin)
    return layout


# FAULTS
def good(layout):
    pass


def output_connected(layout):
    layout.connect("eco_0", "spare_00_2", "Y")
    layout.connect("eco_0", "u_core.g_3", "B")


def spare_used(layout):
    layout.connect("n_0", "spare_00_2", "A")
    layout.connect("q_0", "spare_00_2", "B")
    layout.connect("eco_0", "spare_00_2", "Y")
    layout.connect("eco_0", "u_core.g_3", "B")


def input_open(layout):
    layout.disconnect("spare_01_0", "A")


def input_functional(layout):
    layout.connect("n_1", "spare_01_3", "B")


def tie_other_cluster(layout):
    layout.connect("spare_00_tie1", "spare_01_1", "A")


def cluster_missing_master(layout):
    layout.remove("spare_01_3")


def beyond_reach(layout):
    layout.cells["u_core.g_5"][1:] = [60000, 1000]


def too_few_gates(layout, repeaters=800):
    for index in range(repeaters):
        layout.cells["rebuffer%d" % index] = [BUFFER, 20000 + 1000 * (index % 80), 20000 + 2000 * (index // 80)]


def far_repeater(layout):
    layout.cells["load_slew900"] = [BUFFER, 60000, 1000]
    layout.connect("in_b", "load_slew900", "A")
    layout.connect("net900", "load_slew900", "Y")
    layout.connect("net900", "u_core.g_1", "B")


def hold_and_clock(layout):
    too_few_gates(layout, 760)
    for index in range(24):
        layout.cells["hold%d" % index] = [BUFFER, 20000 + 1500 * index, 45000]
    for index in range(8):
        layout.cells["clkbuf_1_%d__f_clk" % index] = [BUFFER, 30000 + 8000 * index, 20000]


def cluster_split(layout):
    layout.cells["spare_01_2"][1:] = [108000, 55000]
    layout.cells["spare_01_3"][1:] = [108540, 55000]


def too_few_free(layout):
    too_few_gates(layout, 760)
    spare_used(layout)


def tie_overloaded(layout):
    for pin in ("D", "SI", "SE"):
        layout.connect("spare_00_tie0", "spare_00_4", pin)


def clock_tied(layout):
    layout.connect("spare_00_tie1", "spare_00_4", "CLK")


def clock_open(layout):
    layout.disconnect("spare_01_4", "CLK")


def on_scan_chain(layout):
    layout.connect("q_1", "spare_01_4", "SI")
    layout.connect("q_1s", "spare_01_4", "QN")
    layout.connect("q_1s", REGISTERS[2], "SI")


def cut_short(layout):
    pass


# (name, fault, description, settings, exit status, line, further lines)
SETTINGS = "tests/cases/spare_settings.tcl"
GARBLED = "tests/cases/spare_settings_garbled.tcl"
INCOMPLETE = "FAIL every cluster complete (1 of 2 not: %s)"
UNTIED = "FAIL every spare input but the flops' clock on a tie of its own cluster (1 not: %s)"
CLOCK = "FAIL every spare flop's clock on the tree from port clk (1 not: %s)"
CASES = (
    ("good", good, "Two complete clusters, every spare tied within its cluster and every output open.",
     SETTINGS, 0, "0 misses", []),
    ("output_connected", output_connected, "A spare NAND's output drives a functional gate.",
     SETTINGS, 1, "FAIL no spare output on a net (1 connected: spare_00_2/Y:eco_0)", [INCOMPLETE % "00:NAND2x1=1/2"]),
    ("used", spare_used, "A spare NAND of cluster 00 has been taken into the logic, so the cluster is one NAND short.",
     SETTINGS, 1, INCOMPLETE % "00:NAND2x1=1/2", []),
    ("input_open", input_open, "A spare inverter's input is on no net.",
     SETTINGS, 1, UNTIED % "spare_01_0/A:open", [INCOMPLETE % "01:INVx2=1/2"]),
    ("input_functional", input_functional, "A spare NAND's second input is on a functional net.",
     SETTINGS, 1, UNTIED % "spare_01_3/B:n_1", []),
    ("tie_other_cluster", tie_other_cluster, "A spare inverter of cluster 01 is tied by a tie cell of cluster 00.",
     SETTINGS, 1, UNTIED % "spare_01_1/A:spare_00_tie1",
     ["FAIL every load of a spare tie is a spare of its own cluster (1 not: spare_00_tie1>spare_01_1/A)"]),
    ("cluster_missing_master", cluster_missing_master, "Cluster 01 holds one NAND where the settings ask for two, "
                                                       "so the cells near it are out of reach.",
     SETTINGS, 1, INCOMPLETE % "01:NAND2x1=1/2",
     ["FAIL every placed cell within 50.0 um of a complete cluster (5 beyond: u_core.u_reg[3]=95.4 "
      "u_core.g_6=81.8 u_core.g_5=81.3 u_core.g_4=66.2 u_core.u_reg[2]=65.4)"]),
    ("beyond_reach", beyond_reach, "A functional gate stands at the south edge, 57 um from the nearer cluster.",
     SETTINGS, 1, "FAIL every placed cell within 50.0 um of a complete cluster (1 beyond: u_core.g_5=58.0)", []),
    ("too_few_gates", too_few_gates, "Eight hundred repeaters bring the own placed cells to 827, so the eight "
                                     "spare gates are under 1%.",
     SETTINGS, 1, "FAIL free spare gates 8 against 827 own placed cells, 0.97% (rule at least 1%)", []),
    ("far_repeater", far_repeater, "A repeater that repair put on a functional net stands at the south edge, 58 um "
                                   "from the nearer cluster, with every synthesized cell within reach.",
     SETTINGS, 1, "FAIL every placed cell within 50.0 um of a complete cluster (1 beyond: load_slew900=58.0)", []),
    ("hold_and_clock", hold_and_clock, "With 760 repeaters the eight spare gates would be 1.02% of the own placed "
                                       "cells, and 24 hold buffers and 8 clock buffers bring them under 1%.",
     SETTINGS, 1, "FAIL free spare gates 8 against 819 own placed cells, 0.98% (rule at least 1%)", []),
    ("cluster_split", cluster_split, "The legalizer took both NAND2 of cluster 01 to the north-east corner: the box "
                                     "of the cluster stays within reach of every cell, its NAND2 do not.",
     SETTINGS, 1, "FAIL every placed cell within 50.0 um of a complete cluster (1 beyond: u_core.g_4=66.2)", []),
    ("too_few_free", too_few_free, "With 760 repeaters the eight spare gates would be 1.02% of the own placed "
                                   "cells, but one of them is used.",
     SETTINGS, 1, "FAIL free spare gates 7 against 787 own placed cells, 0.89% (rule at least 1%)", []),
    ("tie_overloaded", tie_overloaded, "One tie cell holds eight of the nine spare inputs of cluster 00.",
     SETTINGS, 1, "FAIL no spare tie drives more than 6 inputs (1 do: spare_00_tie0=8)", []),
    ("clock_tied", clock_tied, "The spare flop of cluster 00 has its clock on a tie net.",
     SETTINGS, 1, CLOCK % "spare_00_4/CLK:spare_00_tie1(TIELOx1_ASAP7_75t_L)", []),
    ("clock_open", clock_open, "The spare flop of cluster 01 has an open clock pin.",
     SETTINGS, 1, CLOCK % "spare_01_4/CLK:open", []),
    ("on_scan_chain", on_scan_chain, "The spare flop of cluster 01 stands in the scan chain between two registers.",
     SETTINGS, 1, "FAIL no spare flop on a scan chain, SI tied and QN open (2 pins not: spare_01_4/SI spare_01_4/QN)",
     ["FAIL a free spare flop in every cluster (1 without: 01)"]),
    ("settings_garbled", good, "The good layout, read with settings whose reach is an expression.",
     GARBLED, 2, "FAIL the check could not run: Unreadable: %s line 8: unparsed line in SPARES: "
                 "set spare_reach [expr {2 * 25.0}]" % GARBLED, []),
    ("cut_short", cut_short, "The good layout cut short inside NETS.",
     SETTINGS, 2, "FAIL the check could not run: Unreadable: tests/cases/spare_cut_short.def: no END DESIGN, "
                  "the file is cut short", []),
)



# METAL-ONLY CHANGES
# Each is held against the good layout as its base, with the spares that its
# header lists as used. The good change takes a NAND of cluster 00 into the
# logic and the flop of cluster 00 as a new register.
ECO_MIN_GATES = 7
SITE = 54


def eco_good(layout):
    spare_used(layout)
    layout.connect("n_1", "spare_00_4", "D")
    layout.connect("eco_1", "spare_00_4", "QN")
    layout.connect("eco_1", "u_core.g_5", "B")


def eco_moved(layout):
    eco_good(layout)
    layout.cells["spare_01_0"][1] += SITE


def eco_swapped(layout):
    eco_good(layout)
    layout.cells["spare_01_3"][0] = "NOR2x1_ASAP7_75t_L"


def eco_unlisted(layout):
    eco_good(layout)


def eco_listed_free(layout):
    eco_good(layout)


def eco_clock_moved(layout):
    eco_good(layout)
    layout.connect("clk", "spare_00_4", "CLK")


def eco_tie_driven(layout):
    eco_good(layout)
    layout.connect("spare_01_tie0", "u_core.g_7", "Y")


def eco_too_few(layout):
    eco_good(layout)
    layout.connect("n_2", "spare_01_0", "A")
    layout.connect("eco_2", "spare_01_0", "Y")
    layout.connect("eco_2", "u_core.g_7", "A")


# (name, fault, description, used spares, exit status, line, further lines)
ECO_SETTINGS = "tests/cases/spare_eco_settings.tcl"
ECO_BASE = "tests/cases/spare_good.def"
GOOD_USED = ["spare_00_2", "spare_00_4"]
FREE_LEFT = ("FAIL every spare left free has each input but the clock on a tie net of its own cluster, driven by that "
             "TIELOx1_ASAP7_75t_L alone, and no output on a net (%d not: %s)")
ECO_CASES = (
    ("good", eco_good, "A NAND and the flop of cluster 00 are taken into the logic, and both are listed.",
     GOOD_USED, 0, "0 misses", []),
    ("moved", eco_moved, "A spare inverter of cluster 01 has moved one site east.",
     GOOD_USED, 1, "FAIL every spare and spare tie of the base kept with its master, place and orientation "
                   "(1 not: spare_01_0:INVx2_ASAP7_75t_L@87.000,29.700,N->INVx2_ASAP7_75t_L@87.054,29.700,N)", []),
    ("swapped", eco_swapped, "A spare NAND of cluster 01 has become a NOR.",
     GOOD_USED, 1, "FAIL every spare and spare tie of the base kept with its master, place and orientation "
                   "(1 not: spare_01_3:NAND2x1_ASAP7_75t_L@87.000,29.970,N->NOR2x1_ASAP7_75t_L@87.000,29.970,N)", []),
    ("unlisted", eco_unlisted, "The good change, with the NAND left off the list of used spares.",
     GOOD_USED[1:], 1, "FAIL every spare that the patch uses is listed (1 not: spare_00_2)",
     [FREE_LEFT % (3, "spare_00_2/A:n_0 spare_00_2/B:q_0 spare_00_2/Y:eco_0")]),
    ("listed_free", eco_listed_free, "The good change, with a spare inverter of cluster 01 listed but left free.",
     GOOD_USED + ["spare_01_1"], 1, "FAIL every listed spare is used (1 not: spare_01_1:free)", []),
    ("clock_moved", eco_clock_moved, "The good change, with the used flop clocked from the clock port ahead of "
                                     "the clock buffer.",
     GOOD_USED, 1, "FAIL every spare flop, used or free, keeps its clock pin on its net of the base "
                   "(1 not: spare_00_4/CLK:clk, was clknet_0_clk)", []),
    ("tie_driven", eco_tie_driven, "The good change, with a functional gate's output moved onto a tie net of "
                                   "cluster 01.",
     GOOD_USED, 1, FREE_LEFT % (5, "spare_01_0/A:spare_01_tie0 with 2 drivers spare_01_1/A:spare_01_tie0 with 2 "
                                   "drivers spare_01_2/A:spare_01_tie0 with 2 drivers spare_01_2/B:spare_01_tie0 with "
                                   "2 drivers spare_01_3/A:spare_01_tie0 with 2 drivers"), []),
    ("too_few", eco_too_few, "The good change and a spare inverter of cluster 01, all listed, leave six free spare "
                             "gates where the settings ask for seven.",
     GOOD_USED + ["spare_01_0"], 1, "FAIL free spare gates 6 against the rule of at least 7 (spare_min_gates)", []),
)


# FILES
def write_def(path, name, description, settings, status, line, further, layout, used=None):
    lines = ["# Generated by scripts/spare_cases.py, do not edit.",
             "# " + description,
             "# Settings: " + settings]
    if used is not None:
        lines += ["# Base: " + ECO_BASE, "# Used: " + " ".join(used)]
    lines += ["# Ends with %d and: %s" % (status, line)]
    lines += ["# Also: " + text for text in further]
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
              "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE]
    lines.append("COMPONENTS %d ;" % len(layout.cells))
    for cell, (master, x, y) in layout.cells.items():
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (cell, master, x, y))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(PORTS))
    for port, direction, x, y in PORTS:
        lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (port, port, direction),
                  "      + PORT", "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
                  "        + PLACED ( %d %d ) N ;" % (x, y)]
    lines.append("END PINS")
    nets = {net: terms for net, terms in layout.nets.items() if terms}
    lines.append("NETS %d ;" % len(nets))
    for net, terms in nets.items():
        lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % term for term in terms)))
    lines += ["END NETS", "END DESIGN"]
    if name == "cut_short":
        lines = lines[:lines.index("END NETS") - 3]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_netlist(path):
    ports = [port for port, *_ in PORTS if not port.startswith("scan")]
    lines = ["// Generated by scripts/spare_cases.py, do not edit.",
             "module spare_case (%s);" % ", ".join(ports)]
    lines += ["  %s %s;" % ("input" if direction == "INPUT" else "output", port)
              for port, direction, *_ in PORTS if port in ports]
    lines.append("  wire %s;" % ", ".join(["n_%d" % index for index in range(4)] + ["q_%d" % index for index in range(4)]
                                         + ["m_%d" % index for index in range(4, 7)]))
    for index, name in enumerate(REGISTERS):
        lines.append("  DFFHQNx1_ASAP7_75t_L \\%s (.CLK(clk), .D(n_%d), .QN(q_%d));"
                     % (name.replace("\\", ""), index, index))
    previous = "in_a"
    for index, (name, master) in enumerate(GATES):
        output = "n_%d" % index if index < 4 else ("m_%d" % index if index < 7 else "out_y")
        second = ", .B(%s)" % ("in_b" if index == 1 else "q_%d" % (index // 2 - 1)) if master == NAND else ""
        lines.append("  %s \\%s (.A(%s)%s, .Y(%s));" % (master, name, previous, second, output))
        previous = output
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_settings(path, reach, min_gates=None):
    lines = ["# Generated by scripts/spare_cases.py, do not edit.",
             "",
             "# SPARES",
             "set spare_cluster {",
             "  " + " ".join("%s %d" % pair for pair in CLUSTER[:2]),
             "  " + " ".join("%s %d" % pair for pair in CLUSTER[2:]),
             "}",
             "set spare_reach %s ;# um" % reach,
             "set spare_tie_master %s" % TIE,
             "set spare_tie_fanout %d" % TIE_FANOUT,
             "set spare_cover 40.0",
             "set spare_clock_port clk"]
    if min_gates is not None:
        lines.append("set spare_min_gates %d" % min_gates)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the spare check's cases, each the same small layout with "
                                                 "at most one fault.")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()

    for name, fault, description, settings, status, line, further in CASES:
        layout = plausible_layout()
        fault(layout)
        path = os.path.join(arguments.out, "spare_%s.def" % name)
        write_def(path, name, description, settings, status, line, further, layout)
        print("wrote " + path)
    for name, fault, description, used, status, line, further in ECO_CASES:
        layout = plausible_layout()
        fault(layout)
        path = os.path.join(arguments.out, "spare_eco_%s.def" % name)
        write_def(path, name, description, ECO_SETTINGS, status, line, further, layout, used)
        print("wrote " + path)
    write_netlist(os.path.join(arguments.out, "spare_cases.v"))
    write_settings(os.path.join(arguments.out, "spare_eco_settings.tcl"), "%.1f" % REACH, ECO_MIN_GATES)
    write_settings(os.path.join(arguments.out, "spare_settings.tcl"), "%.1f" % REACH)
    write_settings(os.path.join(arguments.out, "spare_settings_garbled.tcl"), "[expr {2 * %.1f}]" % (REACH / 2))
    print("wrote the netlist and the settings files")


if __name__ == "__main__":
    main()
