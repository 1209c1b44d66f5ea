`timescale 1ns/1ps

// Unit testbench of the memory interface: random tile requests under random stalls, read data checked four advances on.
module banjul_mem_if_tb;

  localparam int STEPS = 20000;

  // CLOCK AND OPTIONS
  logic clk;
  int   seed;
  int   advance_percent;

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  int unsigned random_state;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = draw(32'hffffffff);
    return value;
  endfunction

  // DUT
  logic         rst_n;
  logic         in_advance;
  logic         alpha_wr_en;
  logic [1:0]   alpha_wr_buffer;
  logic [5:0]   alpha_wr_addr;
  logic [255:0] alpha_wr_data;
  logic         alpha_rd_en;
  logic [1:0]   alpha_rd_buffer;
  logic [5:0]   alpha_rd_addr;
  wire  [255:0] alpha_rd_data;
  logic         sample_en;
  logic         sample_we;
  logic [6:0]   sample_addr;
  logic [63:0]  sample_wr_data;
  wire  [63:0]  sample_rd_data;
  wire  [2:0]   alpha_enable;
  wire  [2:0]   alpha_write_enable;
  wire  [17:0]  alpha_address;
  wire  [255:0] alpha_write_data;
  wire  [767:0] alpha_read_data;
  wire          sample_enable;
  wire          sample_write_enable;
  wire  [6:0]   sample_address;
  wire  [63:0]  sample_write_data;
  wire  [63:0]  sample_read_data;

  banjul_mem_if dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_advance          (in_advance),
    .alpha_wr_en         (alpha_wr_en),
    .alpha_wr_buffer     (alpha_wr_buffer),
    .alpha_wr_addr       (alpha_wr_addr),
    .alpha_wr_data       (alpha_wr_data),
    .alpha_rd_en         (alpha_rd_en),
    .alpha_rd_buffer     (alpha_rd_buffer),
    .alpha_rd_addr       (alpha_rd_addr),
    .alpha_rd_data       (alpha_rd_data),
    .sample_en           (sample_en),
    .sample_we           (sample_we),
    .sample_addr         (sample_addr),
    .sample_wr_data      (sample_wr_data),
    .sample_rd_data      (sample_rd_data),
    .alpha_enable        (alpha_enable),
    .alpha_write_enable  (alpha_write_enable),
    .alpha_address       (alpha_address),
    .alpha_write_data    (alpha_write_data),
    .alpha_read_data     (alpha_read_data),
    .sample_enable       (sample_enable),
    .sample_write_enable (sample_write_enable),
    .sample_address      (sample_address),
    .sample_write_data   (sample_write_data),
    .sample_read_data    (sample_read_data)
  );

  for (genvar b = 0; b < 3; b++) begin : g_alpha
    banjul_sram_64x256 u_alpha_ram (
      .clk          (clk),
      .enable       (alpha_enable[b]),
      .write_enable (alpha_write_enable[b]),
      .address      (alpha_address[6*b +: 6]),
      .write_data   (alpha_write_data),
      .read_data    (alpha_read_data[256*b +: 256])
    );
  end

  banjul_sram_128x64 u_sample_ram (
    .clk          (clk),
    .enable       (sample_enable),
    .write_enable (sample_write_enable),
    .address      (sample_address),
    .write_data   (sample_write_data),
    .read_data    (sample_read_data)
  );

  // TILE SIDE
  // The tile registers in_advance, so its advancing edges are one cycle
  // behind the port. Requests and read data move on those edges only.
  logic         tile_advance;
  logic [255:0] alpha_model [0:2][0:63];
  logic [63:0]  sample_model [0:127];
  logic         alpha_written [0:2][0:63];
  logic         sample_written [0:127];
  logic [255:0] alpha_expect [0:3];
  logic         alpha_expect_valid [0:3];
  logic [63:0]  sample_expect [0:3];
  logic         sample_expect_valid [0:3];
  int           steps;
  int           errors;
  int           alpha_checks;
  int           sample_checks;
  int           macro_accesses;

  always @(posedge clk)
    tile_advance <= rst_n ? in_advance : 1'b0;

  always @(posedge clk)
    if (!rst_n) begin
      alpha_wr_en <= 1'b0;
      alpha_rd_en <= 1'b0;
      sample_en <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        alpha_expect_valid[i] <= 1'b0;
        sample_expect_valid[i] <= 1'b0;
      end
    end else if (tile_advance) begin
      int write_buffer;
      int read_buffer;
      int write_address;
      int read_address;
      int sample_address_now;
      bit write_now;
      bit read_now;
      bit sample_now;
      bit sample_write_now;
      logic [255:0] word;
      logic [63:0] sample_word;

      // The read data of the request three advances back is on the port now,
      // for the tile to take on this edge, four advances after the request.
      if (alpha_expect_valid[3]) begin
        alpha_checks++;
        if (alpha_rd_data !== alpha_expect[3]) begin
          errors++;
          $error("alpha read data %h, expected %h", alpha_rd_data[31:0], alpha_expect[3][31:0]);
        end
      end
      if (sample_expect_valid[3]) begin
        sample_checks++;
        if (sample_rd_data !== sample_expect[3]) begin
          errors++;
          $error("sample read data %h, expected %h", sample_rd_data, sample_expect[3]);
        end
      end

      // next request
      write_buffer = draw(3);
      read_buffer = (write_buffer + 1 + draw(2)) % 3;
      write_address = draw(64);
      read_address = draw(64);
      write_now = draw(4) != 0;
      read_now = draw(4) != 0;
      sample_now = draw(4) != 0;
      sample_write_now = draw(2) != 0;
      sample_address_now = draw(64);
      word = draw_wide();
      sample_word = {draw(32'hffffffff), draw(32'hffffffff)};

      alpha_wr_en <= write_now;
      alpha_wr_buffer <= write_buffer[1:0];
      alpha_wr_addr <= write_address[5:0];
      alpha_wr_data <= word;
      alpha_rd_en <= read_now;
      alpha_rd_buffer <= read_buffer[1:0];
      alpha_rd_addr <= read_address[5:0];
      sample_en <= sample_now;
      sample_we <= sample_write_now;
      sample_addr <= sample_address_now[6:0];
      sample_wr_data <= sample_word;

      // Requests act in order, so a read sees every earlier write.
      alpha_expect[0] <= alpha_model[read_buffer][read_address];
      alpha_expect_valid[0] <= read_now && alpha_written[read_buffer][read_address];
      sample_expect[0] <= sample_model[sample_address_now];
      sample_expect_valid[0] <= sample_now && !sample_write_now && sample_written[sample_address_now];
      if (write_now) begin
        alpha_model[write_buffer][write_address] = word;
        alpha_written[write_buffer][write_address] = 1'b1;
      end
      if (sample_now && sample_write_now) begin
        sample_model[sample_address_now] = sample_word;
        sample_written[sample_address_now] = 1'b1;
      end
      for (int i = 1; i < 4; i++) begin
        alpha_expect[i] <= alpha_expect[i-1];
        alpha_expect_valid[i] <= alpha_expect_valid[i-1];
        sample_expect[i] <= sample_expect[i-1];
        sample_expect_valid[i] <= sample_expect_valid[i-1];
      end
      steps++;
    end

  // MACRO ENABLES
  // A macro may act only on the interface's advancing edges.
  always @(posedge clk) begin
    if ((alpha_enable != 3'b000 || sample_enable) && !dut.advance) begin
      errors++;
      $error("macro enabled in a cycle without an advance");
    end
    if (alpha_enable != 3'b000 || sample_enable)
      macro_accesses++;
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("advance_percent=%d", advance_percent))
      advance_percent = 60;
    random_state = 32'h68e31da4 ^ seed;
    for (int b = 0; b < 3; b++)
      for (int a = 0; a < 64; a++)
        alpha_written[b][a] = 1'b0;
    for (int a = 0; a < 128; a++)
      sample_written[a] = 1'b0;
    errors = 0;
    steps = 0;
    alpha_checks = 0;
    sample_checks = 0;
    macro_accesses = 0;
    rst_n = 1'b0;
    in_advance = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    while (steps < STEPS) begin
      @(posedge clk);
      in_advance <= (draw(100) < advance_percent);
    end
    $display("memory interface: %0d steps, %0d alpha and %0d sample reads checked, %0d macro cycles",
             steps, alpha_checks, sample_checks, macro_accesses);
    if (alpha_checks < STEPS / 2 || sample_checks < STEPS / 8) begin
      errors++;
      $error("too few reads checked");
    end
    $display("memory interface: %0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
