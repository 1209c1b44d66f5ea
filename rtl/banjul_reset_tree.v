// Reset synchronizer and the hub's branch of the reset tree.
module banjul_reset_tree (
  input  wire clk,
  input  wire rst_n,
  output wire sync_rst_n,     // synchronizer output, gates the port handshakes
  output wire spine_rst_n,    // tree root, to every tile's spine
  output wire hub_rst_n       // resets the hub's own control registers
);

  // SYNCHRONIZER
  banjul_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (sync_rst_n)
  );

  // TREE ROOT
  reg root_rst_n;

  always @(posedge clk)
    root_rst_n <= sync_rst_n;

  assign spine_rst_n = root_rst_n;

  // HUB BRANCH
  // The two stages stand in for the spine's two, so the hub's registers see
  // reset at the same depth as every tile and memory interface and leave it
  // on the same edge.
  reg stage_1_rst_n;
  reg stage_2_rst_n;

  always @(posedge clk) begin
    stage_1_rst_n <= root_rst_n;
    stage_2_rst_n <= stage_1_rst_n;
  end

  assign hub_rst_n = stage_2_rst_n;

endmodule
