module tdu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_ni,
  output logic rst_sync_ni
);

  logic clear_n;
  logic first;
  logic second;
  logic assertion_first;
  logic assertion_second;

  // rst_n is ignored during shift so the chain through these flops survives
  assign clear_n = rst_n | scan_en;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The registers behind the memory pins take a reset that falls two edges
  // after second does and rises with it, so their outputs move only just
  // after a rising edge of clk, also when rst_n falls.
  always_ff @(posedge clk) begin
    assertion_first <= second;
    assertion_second <= assertion_first;
  end

  // held released while shifting, whatever the chain leaves in the stages
  assign rst_ni = second | scan_en;
  assign rst_sync_ni = second | assertion_second | scan_en;

endmodule
