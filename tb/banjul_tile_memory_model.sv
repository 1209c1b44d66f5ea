`timescale 1ns/1ps

module banjul_tile_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         alpha_wr_en,
  input  logic [1:0]   alpha_wr_buffer,
  input  logic [5:0]   alpha_wr_addr,
  input  logic [255:0] alpha_wr_data,
  input  logic         alpha_rd_en,
  input  logic [1:0]   alpha_rd_buffer,
  input  logic [5:0]   alpha_rd_addr,
  output logic [255:0] alpha_rd_data,

  input  logic         sample_en,
  input  logic         sample_we,
  input  logic [6:0]   sample_addr,
  input  logic [63:0]  sample_wr_data,
  output logic [63:0]  sample_rd_data,

  output int           errors,
  output int           alpha_writes,
  output int           alpha_reads,
  output int           sample_writes,
  output int           sample_reads
);

  // MACRO CONTENTS
  logic [255:0] alpha_memory [0:2][0:63];
  logic [63:0]  sample_memory [0:127];
  logic [255:0] alpha_q [0:2];
  logic [63:0]  sample_q;
  int unsigned  random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = draw();
    return value;
  endfunction

  // Unwritten words hold random data, so a result that depends on one shows
  // up as a mismatch instead of a quiet zero.
  initial begin
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 0;
    random_state = random_state ^ 32'h9e3779b9;
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 64; a++)
        alpha_memory[b][a] = draw_wide();
      alpha_q[b] = draw_wide();
    end
    for (int a = 0; a < 128; a++)
      sample_memory[a] = {draw(), draw()};
    sample_q = {draw(), draw()};
    errors = 0;
    alpha_writes = 0;
    alpha_reads = 0;
    sample_writes = 0;
    sample_reads = 0;
  end

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR memory interface at %0.3f ns: %s", $realtime, text);
  endtask

  // REQUEST REGISTERS
  logic         wr_en_q;
  logic [1:0]   wr_buffer_q;
  logic [5:0]   wr_addr_q;
  logic [255:0] wr_data_q;
  logic         rd_en_q;
  logic [1:0]   rd_buffer_q;
  logic [5:0]   rd_addr_q;
  logic         sample_en_q;
  logic         sample_we_q;
  logic [6:0]   sample_addr_q;
  logic [63:0]  sample_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
      sample_en_q <= 1'b0;
    end else if (advance) begin
      wr_en_q <= alpha_wr_en;
      rd_en_q <= alpha_rd_en;
      sample_en_q <= sample_en;
    end
    if (advance) begin
      wr_buffer_q <= alpha_wr_buffer;
      wr_addr_q <= alpha_wr_addr;
      wr_data_q <= alpha_wr_data;
      rd_buffer_q <= alpha_rd_buffer;
      rd_addr_q <= alpha_rd_addr;
      sample_we_q <= sample_we;
      sample_addr_q <= sample_addr;
      sample_data_q <= sample_wr_data;
    end
  end

  // REQUEST CHECKS
  always @(posedge clk) begin
    if (rst_n && advance) begin
      if ($isunknown({alpha_wr_en, alpha_rd_en, sample_en}))
        report("unknown memory enable");
      if (alpha_wr_en === 1'b1 && (alpha_wr_buffer > 2'd2 || $isunknown({alpha_wr_buffer, alpha_wr_addr})))
        report($sformatf("alpha write to buffer %0d address %0d", alpha_wr_buffer, alpha_wr_addr));
      if (alpha_rd_en === 1'b1 && (alpha_rd_buffer > 2'd2 || $isunknown({alpha_rd_buffer, alpha_rd_addr})))
        report($sformatf("alpha read from buffer %0d address %0d", alpha_rd_buffer, alpha_rd_addr));
      if (alpha_wr_en === 1'b1 && alpha_rd_en === 1'b1 && alpha_wr_buffer == alpha_rd_buffer)
        report($sformatf("alpha read and write on buffer %0d in one cycle", alpha_wr_buffer));
      if (sample_en === 1'b1 && ($isunknown({sample_we, sample_addr}) || sample_addr[6] !== 1'b0))
        report($sformatf("sample access at address %0h", sample_addr));
    end
  end

  // MACROS
  // A macro is enabled only on advancing cycles. A write leaves the macro's
  // output undefined, modelled as random data.
  logic [1:0] mux_select_q;

  always @(posedge clk) begin
    if (advance) begin
      for (int b = 0; b < 3; b++) begin
        if (wr_en_q && wr_buffer_q == b) begin
          alpha_memory[b][wr_addr_q] <= wr_data_q;
          alpha_q[b] <= draw_wide();
          alpha_writes <= alpha_writes + 1;
        end else if (rd_en_q && rd_buffer_q == b) begin
          alpha_q[b] <= alpha_memory[b][rd_addr_q];
          alpha_reads <= alpha_reads + 1;
        end
      end
      if (sample_en_q) begin
        if (sample_we_q) begin
          sample_memory[sample_addr_q] <= sample_data_q;
          sample_q <= {draw(), draw()};
          sample_writes <= sample_writes + 1;
        end else begin
          sample_q <= sample_memory[sample_addr_q];
          sample_reads <= sample_reads + 1;
        end
      end
    end
    if (advance)
      mux_select_q <= rd_buffer_q;
  end

  // READ DATA REGISTERS
  always @(posedge clk) begin
    if (advance) begin
      alpha_rd_data <= (mux_select_q < 2'd3) ? alpha_q[mux_select_q] : draw_wide();
      sample_rd_data <= sample_q;
    end
  end

endmodule
