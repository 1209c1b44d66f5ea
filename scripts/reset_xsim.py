#!/usr/bin/env python3
"""Four-state reset simulation from all-X: testbench generator, runner and reset mutant."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_netlist as netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_CYCLES = 16            # the plan's shortest rst_n low time
REOPEN_LIMIT = 32            # release to in_ready at the top, in cycles
FLUSH_ADDRESS = 242

TILE_PORTS = {
    "clk": "input", "rst_n": "input", "scan_en": "input", "scan_in": "input", "scan_out": "output",
    "in_advance": "input", "in_sample": "input", "in_prior": "input", "in_tag": "input", "in_bank": "input",
    "in_param_valid": "input", "in_param_bank": "input", "in_param_addr": "input", "in_param_data": "input",
    "out_llr": "output", "out_llr_valid": "output",
    "alpha_wr_en": "output", "alpha_wr_buffer": "output", "alpha_wr_addr": "output", "alpha_wr_data": "output",
    "alpha_rd_en": "output", "alpha_rd_buffer": "output", "alpha_rd_addr": "output", "alpha_rd_data": "input",
    "sample_en": "output", "sample_we": "output", "sample_addr": "output", "sample_wr_data": "output",
    "sample_rd_data": "input",
}
TOP_PORTS = {
    "clk": "input", "rst_n": "input", "in_valid": "input", "in_ready": "output", "in_cfg": "input",
    "in_zone": "input", "in_data": "input", "out_valid": "output", "out_ready": "input", "out_llr": "output",
    "scan_en": "input", "scan_in": "input", "scan_out": "output",
}

# Control outputs that must be 0 or 1 on every checked cycle, and outputs that
# must be known whenever the enable beside them is 1. sample_we is a register
# without reset that the memory interface takes only with sample_en, so it is
# held to the second rule.
TILE_CONTROLS = ["out_llr_valid", "alpha_wr_en", "alpha_rd_en", "sample_en"]
TILE_QUALIFIED = [("sample_en", "sample_we"), ("alpha_wr_en", "alpha_wr_buffer"), ("alpha_wr_en", "alpha_wr_addr"),
                  ("alpha_rd_en", "alpha_rd_buffer"), ("alpha_rd_en", "alpha_rd_addr"),
                  ("sample_en", "sample_addr"), ("out_llr_valid", "out_llr")]
TOP_CONTROLS = ["in_ready", "out_valid"]
TOP_QUALIFIED = [("out_valid", "out_llr")]


# DUT PORTS
def dut_ports(design, files, top):
    """Port directions of the DUT's top module, from its netlist or RTL."""
    for path in files:
        if design == "netlist":
            modules = netlist.read_netlist(path)
            if top in modules:
                module = modules[top]
                return {name: module.ports[name] for name in module.order}, module
        else:
            directions = netlist.file_directions(path)
            if top in directions:
                return directions[top], None
    raise netlist.NetlistError(f"no module {top} in the design files")


def check_ports(found, expected, top):
    missing = [port for port in expected if port not in found]
    extra = [port for port in found if port not in expected]
    wrong = [port for port in expected if port in found and found[port] != expected[port]]
    problems = []
    if missing:
        problems.append(f"{top} lacks ports {' '.join(missing)}")
    if extra:
        problems.append(f"{top} has ports the testbench does not know: {' '.join(extra)}")
    if wrong:
        problems.append(f"{top} ports of another direction: {' '.join(wrong)}")
    if problems:
        raise netlist.NetlistError("; ".join(problems))


# MACRO MODELS
def instrumented_macro(source, destination):
    """Copies an SRAM model with a check of its enables against unknown values."""
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    for pin in ("clk", "ce_in", "we_in", "addr_in"):
        if not re.search(rf"\b{pin}\b", text):
            raise netlist.NetlistError(f"{source}: SRAM model has no pin {pin}")
    check = [
        "  // RESET CHECK",
        "  always @(posedge clk)",
        "    if (reset_xsim_tb.checking) begin",
        "      if (ce_in !== 1'b0 && ce_in !== 1'b1) begin",
        "        reset_xsim_tb.errors = reset_xsim_tb.errors + 1;",
        "        if (reset_xsim_tb.errors <= reset_xsim_tb.ERROR_LIMIT)",
        "          $display(\"RESET XSIM ERROR at cycle %0d: %m ce_in is %b\", reset_xsim_tb.cycle, ce_in);",
        "      end else if (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in))) begin",
        "        reset_xsim_tb.errors = reset_xsim_tb.errors + 1;",
        "        if (reset_xsim_tb.errors <= reset_xsim_tb.ERROR_LIMIT)",
        "          $display(\"RESET XSIM ERROR at cycle %0d: %m enabled with we_in %b addr_in %b\", reset_xsim_tb.cycle,",
        "                   we_in, addr_in);",
        "      end",
        "      reset_xsim_tb.macro_checks = reset_xsim_tb.macro_checks + 1;",
        "    end",
        "",
    ]
    end = text.rindex("endmodule")
    text = (f"// Generated by scripts/reset_xsim.py from {os.path.relpath(source, ROOT)}, with a reset check.\n"
            + text[:end] + "\n".join(check) + "\n" + text[end:])
    with open(destination, "w", encoding="utf-8") as handle:
        handle.write(text)
    return name


# TESTBENCH
def width_of(ports_module, port, default):
    if ports_module is not None and port in ports_module.widths:
        msb, lsb = ports_module.widths[port]
        return abs(msb - lsb) + 1
    return default


def top_widths(ports_module, tiles):
    return (width_of(ports_module, "in_data", max(13 * tiles, 72)), width_of(ports_module, "out_llr", 6 * tiles),
            width_of(ports_module, "scan_in", 8 * (tiles + 1)))


def common_head(level, vector_file, stream_length, idle_cycles, tail_cycles):
    return [
        "// Generated by scripts/reset_xsim.py.",
        "`timescale 1ns/1ps",
        "",
        "module reset_xsim_tb;",
        "",
        "  localparam real PERIOD = 0.833;",
        f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
        f"  localparam int IDLE_CYCLES = {idle_cycles};",
        f"  localparam int STREAM_LENGTH = {stream_length};",
        f"  localparam int TAIL_CYCLES = {tail_cycles};",
        f"  localparam int REOPEN_LIMIT = {REOPEN_LIMIT};",
        "  localparam int ERROR_LIMIT = 20;",
        "  localparam int STALL_LIMIT = 2000;",
        "",
        "  // CHECK STATE",
        "  // The SRAM models count their own findings into errors while checking is set.",
        "  int     errors = 0;",
        "  int     macro_checks = 0;",
        "  bit     checking = 1'b0;",
        "  longint cycle = 0;",
        "  longint checked = 0;",
        "",
        "  task automatic fail(input string text);",
        "    errors = errors + 1;",
        "    if (errors <= ERROR_LIMIT)",
        "      $display(\"RESET XSIM ERROR at cycle %0d: %0s\", cycle, text);",
        "  endtask",
        "",
        "  // CLOCK",
        "  logic clk;",
        "",
        "  initial begin",
        "    clk = 1'b0;",
        "    forever #(PERIOD / 2.0) clk = ~clk;",
        "  end",
        "",
        "  always @(posedge clk)",
        "    cycle <= cycle + 1;",
        "",
    ]


def check_block(controls, qualified, counters):
    lines = [
        "  // OUTPUT CHECK",
        "  // Read an eighth of a period before each rising edge, once the inputs",
        "  // driven on the falling edge and the outputs of the last edge have settled.",
    ]
    for name in counters:
        lines.append(f"  longint high_{name} = 0;")
    lines += [
        "",
        "  always @(negedge clk) begin",
        "    #(PERIOD * 3.0 / 8.0);",
        "    if (checking) begin",
        "      checked = checked + 1;",
    ]
    for name in controls:
        lines.append(f"      if ({name} !== 1'b0 && {name} !== 1'b1)")
        lines.append(f"        fail($sformatf(\"{name} is %b\", {name}));")
    for enable, name in qualified:
        lines.append(f"      if ({enable} === 1'b1 && $isunknown({name}))")
        lines.append(f"        fail($sformatf(\"{name} is %b while {enable} is 1\", {name}));")
    for name in counters:
        lines.append(f"      if ({name} === 1'b1)")
        lines.append(f"        high_{name} = high_{name} + 1;")
    lines += ["    end", "  end", ""]
    return lines


def finish_block(counters):
    lines = [
        "  task automatic finish_run();",
        "    $display(\"checked %0d cycles, %0d SRAM pin checks\", checked, macro_checks);",
    ]
    for name in counters:
        lines.append(f"    $display(\"{name} high on %0d checked cycles\", high_{name});")
    lines += [
        "    if (checked == 0)",
        "      fail(\"no cycle checked\");",
        "    if (errors != 0) begin",
        "      $display(\"RESET XSIM FAIL: %0d errors\", errors);",
        "      $error(\"reset simulation failed\");",
        "    end else begin",
        "      $display(\"RESET XSIM PASS: %0d cycles checked\", checked);",
        "    end",
        "    $finish;",
        "  endtask",
        "",
    ]
    return lines


def tile_testbench(ports_module, vector_file, stream_length, idle_cycles, tail_cycles):
    lines = common_head("tile", vector_file, stream_length, idle_cycles, tail_cycles)
    lines += [
        "  // DUT",
        "  logic         rst_n;",
        "  logic         scan_en;",
        "  logic [7:0]   scan_in;",
        "  wire  [7:0]   scan_out;",
        "  logic         in_advance;",
        "  logic [7:0]   in_sample;",
        "  logic [4:0]   in_prior;",
        "  logic [1:0]   in_tag;",
        "  logic         in_bank;",
        "  logic         in_param_valid;",
        "  logic         in_param_bank;",
        "  logic [2:0]   in_param_addr;",
        "  logic [63:0]  in_param_data;",
        "  wire  [5:0]   out_llr;",
        "  wire          out_llr_valid;",
        "  wire          alpha_wr_en;",
        "  wire  [1:0]   alpha_wr_buffer;",
        "  wire  [5:0]   alpha_wr_addr;",
        "  wire  [255:0] alpha_wr_data;",
        "  wire          alpha_rd_en;",
        "  wire  [1:0]   alpha_rd_buffer;",
        "  wire  [5:0]   alpha_rd_addr;",
        "  wire  [255:0] alpha_rd_data;",
        "  wire          sample_en;",
        "  wire          sample_we;",
        "  wire  [6:0]   sample_addr;",
        "  wire  [63:0]  sample_wr_data;",
        "  wire  [63:0]  sample_rd_data;",
        "",
        "  banjul_tile dut (",
        ",\n".join(f"    .{port} ({port})" for port in TILE_PORTS),
        "  );",
        "",
        "  // MEMORY INTERFACE AND SRAMS",
        "  // Wired as at the top: the interface moves on the tile's own advance and reset.",
        "  wire [2:0]   alpha_enable;",
        "  wire [2:0]   alpha_write_enable;",
        "  wire [17:0]  alpha_address;",
        "  wire [255:0] alpha_write_data;",
        "  wire [767:0] alpha_read_data;",
        "  wire         sample_enable;",
        "  wire         sample_write_enable;",
        "  wire [6:0]   sample_address;",
        "  wire [63:0]  sample_write_data;",
        "  wire [63:0]  sample_read_data;",
        "",
        "  banjul_mem_if u_mem_if (",
        "    .clk                 (clk),",
        "    .rst_n               (rst_n),",
        "    .in_advance          (in_advance),",
        "    .alpha_wr_en         (alpha_wr_en),",
        "    .alpha_wr_buffer     (alpha_wr_buffer),",
        "    .alpha_wr_addr       (alpha_wr_addr),",
        "    .alpha_wr_data       (alpha_wr_data),",
        "    .alpha_rd_en         (alpha_rd_en),",
        "    .alpha_rd_buffer     (alpha_rd_buffer),",
        "    .alpha_rd_addr       (alpha_rd_addr),",
        "    .alpha_rd_data       (alpha_rd_data),",
        "    .sample_en           (sample_en),",
        "    .sample_we           (sample_we),",
        "    .sample_addr         (sample_addr),",
        "    .sample_wr_data      (sample_wr_data),",
        "    .sample_rd_data      (sample_rd_data),",
        "    .alpha_enable        (alpha_enable),",
        "    .alpha_write_enable  (alpha_write_enable),",
        "    .alpha_address       (alpha_address),",
        "    .alpha_write_data    (alpha_write_data),",
        "    .alpha_read_data     (alpha_read_data),",
        "    .sample_enable       (sample_enable),",
        "    .sample_write_enable (sample_write_enable),",
        "    .sample_address      (sample_address),",
        "    .sample_write_data   (sample_write_data),",
        "    .sample_read_data    (sample_read_data)",
        "  );",
        "",
        "  genvar buffer;",
        "  generate",
        "    for (buffer = 0; buffer < 3; buffer = buffer + 1) begin : g_alpha",
        "      banjul_sram_64x256 u_alpha_ram (",
        "        .clk          (clk),",
        "        .enable       (alpha_enable[buffer]),",
        "        .write_enable (alpha_write_enable[buffer]),",
        "        .address      (alpha_address[6*buffer +: 6]),",
        "        .write_data   (alpha_write_data),",
        "        .read_data    (alpha_read_data[256*buffer +: 256])",
        "      );",
        "    end",
        "  endgenerate",
        "",
        "  banjul_sram_128x64 u_sample_ram (",
        "    .clk          (clk),",
        "    .enable       (sample_enable),",
        "    .write_enable (sample_write_enable),",
        "    .address      (sample_address),",
        "    .write_data   (sample_write_data),",
        "    .read_data    (sample_read_data)",
        "  );",
        "",
    ]
    lines += check_block(TILE_CONTROLS, TILE_QUALIFIED, ["out_llr_valid", "alpha_wr_en", "alpha_rd_en", "sample_en"])
    lines += finish_block(["out_llr_valid", "alpha_wr_en", "alpha_rd_en", "sample_en"])
    lines += [
        "  // STIMULUS",
        "  // Data inputs are unknown whenever nothing qualifies them, and so are the",
        "  // advance and the parameter write while rst_n is low.",
        "  logic [79:0] events [0:(1 << 18) - 1];",
        "",
        "  task automatic idle_inputs(input bit in_reset);",
        "    in_advance = in_reset ? 1'bx : 1'b0;",
        "    in_param_valid = in_reset ? 1'bx : 1'b0;",
        "    in_sample = 'x;",
        "    in_prior = 'x;",
        "    in_tag = 'x;",
        "    in_bank = 1'bx;",
        "    in_param_bank = 1'bx;",
        "    in_param_addr = 'x;",
        "    in_param_data = 'x;",
        "    scan_in = 'x;",
        "  endtask",
        "",
        "  task automatic apply_step(input logic [79:0] word);",
        "    in_advance = 1'b1;",
        "    in_bank = word[77];",
        "    in_tag = word[73:72];",
        "    in_prior = word[12:8];",
        "    in_sample = word[7:0];",
        "  endtask",
        "",
        "  task automatic apply_write(input logic [79:0] word);",
        "    in_param_valid = 1'b1;",
        "    in_param_bank = word[77];",
        "    in_param_addr = word[76:74];",
        "    in_param_data = word[63:0];",
        "  endtask",
        "",
        "  initial begin",
        "    int index;",
        "    int steps;",
        "    scan_en = 1'b0;",
        "    rst_n = 1'bx;",
        "    idle_inputs(1'b1);",
        f"    $readmemh(\"{vector_file}\", events);",
        "    for (int i = 0; i < STREAM_LENGTH; i++)",
        "      if ($isunknown(events[i]) || events[i][79]) begin",
        "        $display(\"RESET XSIM FAIL: event %0d of the stream is missing or ends it\", i);",
        "        $error(\"short stream\");",
        "        $finish;",
        "      end",
        "",
        "    // RESET",
        "    #(PERIOD / 4.0);",
        "    rst_n = 1'b0;",
        "    repeat (RESET_CYCLES) @(posedge clk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "    idle_inputs(1'b0);",
        "    checking = 1'b1;",
        "    $display(\"reset released at cycle %0d\", cycle);",
        "",
        "    // IDLE",
        "    repeat (IDLE_CYCLES) begin",
        "      @(negedge clk);",
        "      idle_inputs(1'b0);",
        "    end",
        "",
        "    // STREAM",
        "    // A parameter write goes in with the step after it, as the hub sends them.",
        "    index = 0;",
        "    steps = 0;",
        "    while (index < STREAM_LENGTH) begin",
        "      @(negedge clk);",
        "      idle_inputs(1'b0);",
        "      if (events[index][78]) begin",
        "        apply_write(events[index]);",
        "        index = index + 1;",
        "        if (index < STREAM_LENGTH && !events[index][78]) begin",
        "          apply_step(events[index]);",
        "          index = index + 1;",
        "          steps = steps + 1;",
        "        end",
        "      end else begin",
        "        apply_step(events[index]);",
        "        index = index + 1;",
        "        steps = steps + 1;",
        "      end",
        "    end",
        "    $display(\"stream of %0d events, %0d steps, ends at cycle %0d\", STREAM_LENGTH, steps, cycle);",
        "",
        "    // TAIL",
        "    repeat (TAIL_CYCLES) begin",
        "      @(negedge clk);",
        "      idle_inputs(1'b0);",
        "    end",
        "    @(negedge clk);",
        "    finish_run();",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return lines


def top_testbench(ports_module, tiles, vector_file, stream_length, idle_cycles, tail_cycles):
    data_width, llr_width, scan_width = top_widths(ports_module, tiles)
    lines = common_head("top", vector_file, stream_length, idle_cycles, tail_cycles)
    lines += [
        f"  localparam int DATA_WIDTH = {data_width};",
        f"  localparam int FLUSH_ADDRESS = {FLUSH_ADDRESS};",
        "",
        "  // DUT",
        "  logic                  rst_n;",
        "  logic                  scan_en;",
        f"  logic [{scan_width - 1}:0]            scan_in;",
        f"  wire  [{scan_width - 1}:0]            scan_out;",
        "  logic                  in_valid;",
        "  wire                   in_ready;",
        "  logic                  in_cfg;",
        "  logic [5:0]            in_zone;",
        "  logic [DATA_WIDTH-1:0] in_data;",
        "  wire                   out_valid;",
        "  logic                  out_ready;",
        f"  wire  [{llr_width - 1}:0]            out_llr;",
        "",
        "  banjul_det dut (",
        ",\n".join(f"    .{port} ({port})" for port in TOP_PORTS),
        "  );",
        "",
    ]
    lines += check_block(TOP_CONTROLS, TOP_QUALIFIED, ["in_ready", "out_valid"])
    lines += finish_block(["in_ready", "out_valid"])
    lines += [
        "  // CLOSED PORTS",
        "  // From just after rst_n falls until in_ready first rises, both handshake",
        "  // outputs are low.",
        "  bit closed = 1'b0;",
        "",
        "  always @(negedge clk) begin",
        "    #(PERIOD * 3.0 / 8.0);",
        "    if (closed && (in_ready !== 1'b0 || out_valid !== 1'b0))",
        "      fail($sformatf(\"ports closed: in_ready %b out_valid %b\", in_ready, out_valid));",
        "  end",
        "",
        "  // SINK",
        "  // out_ready is low on one cycle in seven, so that beats wait at the port.",
        "  longint transferred = 0;",
        "",
        "  always @(posedge clk)",
        "    if (checking && out_valid === 1'b1 && out_ready === 1'b1)",
        "      transferred <= transferred + 1;",
        "",
        "  // STIMULUS",
        "  // Data inputs are unknown whenever nothing qualifies them, and so are the",
        "  // handshake inputs while rst_n is low.",
        "  logic [111:0] beats [0:(1 << 17) - 1];",
        "  longint       accepted = 0;",
        "",
        "  task automatic idle_inputs(input bit in_reset);",
        "    in_valid = in_reset ? 1'bx : 1'b0;",
        "    in_cfg = 1'bx;",
        "    in_zone = 'x;",
        "    in_data = 'x;",
        "    scan_in = 'x;",
        "  endtask",
        "",
        "  task automatic drive_sink(input bit in_reset);",
        "    out_ready = in_reset ? 1'bx : (cycle % 7 != 3);",
        "  endtask",
        "",
        "  // The beat stays on the port until the rising edge that takes it.",
        "  task automatic send(input logic [111:0] word);",
        "    in_valid = 1'b1;",
        "    in_cfg = word[110];",
        "    in_zone = word[109:104];",
        "    in_data = word[DATA_WIDTH-1:0];",
        "    for (int waited = 0; ; waited++) begin",
        "      @(posedge clk);",
        "      if (in_ready === 1'b1)",
        "        break;",
        "      if (waited == STALL_LIMIT) begin",
        "        fail($sformatf(\"beat %0d not taken in %0d cycles, in_ready %b\", accepted, STALL_LIMIT, in_ready));",
        "        finish_run();",
        "      end",
        "      @(negedge clk);",
        "      drive_sink(1'b0);",
        "    end",
        "    accepted = accepted + 1;",
        "    @(negedge clk);",
        "    drive_sink(1'b0);",
        "    idle_inputs(1'b0);",
        "  endtask",
        "",
        "  initial begin",
        "    logic [111:0] flush;",
        "    int release_cycle;",
        "    scan_en = 1'b0;",
        "    rst_n = 1'bx;",
        "    idle_inputs(1'b1);",
        "    drive_sink(1'b1);",
        f"    $readmemh(\"{vector_file}\", beats);",
        "    for (int i = 0; i < STREAM_LENGTH; i++)",
        "      if ($isunknown(beats[i]) || beats[i][111]) begin",
        "        $display(\"RESET XSIM FAIL: beat %0d of the stream is missing or ends it\", i);",
        "        $error(\"short stream\");",
        "        $finish;",
        "      end",
        "",
        "    // RESET",
        "    #(PERIOD / 4.0);",
        "    rst_n = 1'b0;",
        "    #(PERIOD / 8.0);",
        "    closed = 1'b1;",
        "    repeat (RESET_CYCLES) @(posedge clk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "    idle_inputs(1'b0);",
        "    drive_sink(1'b0);",
        "    release_cycle = cycle;",
        "    $display(\"reset released at cycle %0d\", cycle);",
        "    while (in_ready !== 1'b1 && cycle - release_cycle < REOPEN_LIMIT) begin",
        "      @(negedge clk);",
        "      drive_sink(1'b0);",
        "      #(PERIOD * 3.0 / 8.0);",
        "    end",
        "    closed = 1'b0;",
        "    if (in_ready !== 1'b1) begin",
        "      fail($sformatf(\"ports still closed %0d cycles after the release\", REOPEN_LIMIT));",
        "      finish_run();",
        "    end",
        "    checking = 1'b1;",
        "    $display(\"ports reopened at cycle %0d\", cycle);",
        "",
        "    // IDLE",
        "    repeat (IDLE_CYCLES) begin",
        "      @(negedge clk);",
        "      drive_sink(1'b0);",
        "      idle_inputs(1'b0);",
        "    end",
        "",
        "    // STREAM",
        "    // The first beats of the case and a flush, whose drain brings their LLRs out.",
        "    @(negedge clk);",
        "    for (int i = 0; i < STREAM_LENGTH; i++)",
        "      send(beats[i]);",
        "    flush = '0;",
        "    flush[110] = 1'b1;",
        "    flush[71:64] = FLUSH_ADDRESS;",
        "    send(flush);",
        "    $display(\"stream of %0d beats and a flush taken by cycle %0d\", STREAM_LENGTH, cycle);",
        "",
        "    // TAIL",
        "    repeat (TAIL_CYCLES) begin",
        "      @(negedge clk);",
        "      drive_sink(1'b0);",
        "      idle_inputs(1'b0);",
        "    end",
        "    $display(\"%0d beats accepted, %0d LLR beats transferred\", accepted, transferred);",
        "    if (transferred == 0)",
        "      fail(\"no LLR beat came out of the stream\");",
        "    @(negedge clk);",
        "    finish_run();",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return lines


# COMMANDS
def generate(args):
    os.makedirs(args.out, exist_ok=True)
    top = "banjul_tile" if args.level == "tile" else "banjul_det"
    expected = TILE_PORTS if args.level == "tile" else TOP_PORTS
    design_files = [args.netlist] if args.design == "netlist" else list(args.rtl)
    if not design_files or not all(design_files):
        raise netlist.NetlistError("no design files")
    ports, module = dut_ports(args.design, design_files, top)
    check_ports(ports, expected, top)

    macro_files = []
    for source in args.macro:
        destination = os.path.join(args.out, os.path.basename(source))
        instrumented_macro(source, destination)
        macro_files.append(destination)
    if not macro_files:
        raise netlist.NetlistError("no SRAM models given")

    files = []
    if args.design == "netlist":
        cells = set()
        for module_found in netlist.read_netlist(args.netlist).values():
            for cell, _, _ in module_found.instances:
                cells.add(cell)
        known = set()
        for path in list(args.rtl) + macro_files:
            known.update(netlist.file_directions(path))
        cells -= known
        files += netlist.write_cell_library(os.path.join(args.out, "cells.v"), cells, ROOT)
        files += [args.netlist]
    else:
        files += sorted(netlist.own_model_names(ROOT).values())
    files += [path for path in args.rtl if path not in files]
    files += macro_files

    vector_file = os.path.abspath(args.vectors)
    if args.level == "tile":
        lines = tile_testbench(module, vector_file, args.stream, args.idle, args.tail)
    else:
        lines = top_testbench(module, args.num_tiles, vector_file, args.stream, args.idle, args.tail)
    testbench = os.path.join(args.out, "reset_xsim_tb.sv")
    with open(testbench, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    files.append(testbench)
    netlist.write_file_list(os.path.join(args.out, "files.f"), files)
    label = f"{top} {args.design}" + (f" {args.netlist}" if args.design == "netlist" else "")
    with open(os.path.join(args.out, "plan.json"), "w", encoding="utf-8") as handle:
        json.dump({"label": label, "level": args.level}, handle)
    print(f"testbench {testbench}: {label}, {len(files)} files")
    return 0


def run(args):
    plan_path = os.path.join(args.out, "plan.json")
    if not os.path.exists(plan_path):
        print(f"RESET XSIM FAIL: no testbench in {args.out}")
        return 1
    with open(plan_path, encoding="utf-8") as handle:
        plan = json.load(handle)
    log_path = os.path.join(args.out, "sim.log")
    code, seconds, text = netlist.run_simulator(args.sim, os.path.join(args.out, "files.f"), "reset_xsim_tb",
                                                log_path, args.timeout, args.sim_arg)
    verdict = re.search(r"^RESET XSIM (PASS|FAIL)", text, re.M)
    checked = re.search(r"^checked (\d+) cycles, (\d+) SRAM pin checks$", text, re.M)
    errors = re.findall(r"^RESET XSIM ERROR.*$", text, re.M)
    problems = []
    if code is None:
        problems.append(f"time-out after {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit {code}")
    if not verdict:
        problems.append("no verdict in the log")
    elif verdict.group(1) != "PASS":
        problems.append("testbench reports a failure")
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0]}")
    if not checked or int(checked.group(1)) == 0:
        problems.append("no checked cycles reported")
    elif int(checked.group(2)) == 0:
        problems.append("the SRAM models checked nothing")
    counts = re.findall(r"^(\w+) high on (\d+) checked cycles$", text, re.M)
    summary = ", ".join(f"{name} high {count}" for name, count in counts)
    cycles = checked.group(1) if checked else "0"
    line = f"RESET XSIM {'FAIL' if problems else 'PASS'} {plan['label']}: {cycles} cycles checked ({summary}), {seconds:.1f} s"
    with open(os.path.join(args.out, "result.txt"), "w", encoding="utf-8") as handle:
        if problems:
            handle.write("\n".join(problems) + "\n")
        handle.write(line + "\n")
    for problem in problems:
        print(problem)
    for error in errors[:10]:
        print(error)
    print(line)
    return 1 if problems else 0


def mutate(args):
    """Takes the reset off one register: in reset it keeps its value, after it it runs as before."""
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    modules = netlist.read_netlist(args.netlist)
    module = modules[args.top] if args.top else next(iter(modules.values()))
    pattern = re.compile(args.register)
    targets = [(cell, name, pins) for cell, name, pins in module.instances
               if pattern.search(name.lstrip("\\").strip()) and "QN" in pins and "D" in pins]
    if not targets:
        print(f"no flop matches {args.register}")
        return 2
    if args.reset_net:
        reset_net = args.reset_net
    else:
        instance, pin = args.reset_pin.split(":")
        reset_net = netlist.pin_text(text, instance, pin)
    active = "1'b1" if args.reset_level == 1 else "1'b0"
    lines = ["  // MUTANT: reset taken off"]
    for number, (_, name, pins) in enumerate(targets):
        held = f"reset_mutant_{number}"
        lines.append(f"  wire {held};")
        state = netlist.pin_text(text, name, "QN")
        lines.append(f"  assign {held} = ({reset_net} === {active}) ? ~{state} : {netlist.pin_text(text, name, 'D')};")
        text = netlist.set_pins(text, name, {"D": held})
        print(f"{name.strip()}: D held in reset")
    text = netlist.add_before_endmodule(text, module.name, lines)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{args.output}: {len(targets)} flops lose their reset, reset net {reset_net} active at {active}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate", help="write the testbench and file list")
    command.add_argument("--level", choices=["tile", "top"], required=True)
    command.add_argument("--design", choices=["rtl", "netlist"], required=True)
    command.add_argument("--netlist", help="the level's netlist, with --design netlist")
    command.add_argument("--rtl", nargs="*", default=[], help="the level's RTL, or the RTL around its netlist")
    command.add_argument("--macro", action="append", default=[], help="SRAM model")
    command.add_argument("--vectors", required=True, help="stream case: tile events or top beats")
    command.add_argument("--stream", type=int, default=800, help="events or beats taken from the case")
    command.add_argument("--idle", type=int, default=300)
    command.add_argument("--tail", type=int, default=500)
    command.add_argument("--num-tiles", type=int, default=8, help="the RTL's tile count, for its port widths")
    command.add_argument("--out", required=True)

    command = commands.add_parser("run", help="simulate a generated testbench and judge it")
    command.add_argument("--out", required=True)
    command.add_argument("--sim", required=True, help="simulator command")
    command.add_argument("--sim-arg", action="append", default=[])
    command.add_argument("--timeout", type=float, default=3600)

    command = commands.add_parser("mutate", help="write a netlist with one register's reset removed")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--output", required=True)
    command.add_argument("--register", required=True, help="regular expression of the flops' names")
    group = command.add_mutually_exclusive_group(required=True)
    group.add_argument("--reset-net", help="net that is at --reset-level in reset")
    group.add_argument("--reset-pin", help="INSTANCE:PIN whose net is at --reset-level in reset")
    command.add_argument("--reset-level", type=int, choices=[0, 1], default=0)

    args = parser.parse_args()
    try:
        return {"generate": generate, "run": run, "mutate": mutate}[args.command](args)
    except (OSError, netlist.NetlistError) as error:
        print(f"RESET XSIM FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
