// ============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : stable;

endmodule
