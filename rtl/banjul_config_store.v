// Configuration store: the 256x64 macro behind its port registers.
module banjul_config_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_request,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_request,
  input  wire [7:0]  read_address,
  output wire [63:0] read_data
);

  // PORT REGISTERS
  // The set loader holds the port while it reads, and the hub never raises a
  // write in those cycles, so reads need no priority here beyond the mux.
  reg        port_enable;
  reg        port_write;
  reg [7:0]  port_address;
  reg [63:0] port_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= read_request | write_request;
      port_write <= write_request & ~read_request;
    end
  end

  always @(posedge clk) begin
    port_address <= read_request ? read_address : write_address;
    if (write_request)
      port_data <= write_data;
  end

  // MACRO
  banjul_sram_256x64 u_store_ram (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_data),
    .read_data    (read_data)
  );

`ifndef SYNTHESIS
  // PORT ORDER CHECK
  always @(posedge clk)
    if (rst_n)
      assert (!(read_request && write_request));
`endif

endmodule
