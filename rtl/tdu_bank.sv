module tdu_bank (
  input  logic        clk,
  input  logic        rst_sync_ni,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  read_address,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] entry
);

  logic        write_accepted;
  logic        read_pending;
  logic        selected;
  logic [63:0] captured;
  logic        memory_clock;
  logic        capture_clock;
  logic [63:0] read_data;

  // the read wins a shared edge and the write is dropped
  assign write_accepted = write & ~read;

  // both gates sit beside the macro, so its clock pin and the capture
  // register are at one depth of the tree
  tdu_clock_gate memory_gate (
    .clk(clk),
    .enable(read | write),
    .scan_en(scan_en),
    .gclk(memory_clock)
  );

  tdu_clock_gate capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  tdu_sram sram (
    .clk(memory_clock),
    .scan_en(scan_en),
    .read(read),
    .write(write_accepted),
    .address(read ? read_address : write_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_ni) begin
      read_pending <= 1'b0;
      selected <= 1'b0;
    end else begin
      read_pending <= read;
      selected <= read_pending;
    end
  end

  // request check
  // The request at the memory pins and at its gate is taken at each falling
  // edge of clk and must be unchanged just before the next rising edge, so
  // that it moves only at rising edges, also when rst_n falls.
  logic [76:0] request;
  logic [76:0] request_at_fall;

  assign request = {scan_en, read, write, read ? read_address : write_address, write_data};

  always @(negedge clk)
    request_at_fall <= request;

  always @(posedge clk)
    assert ((read | write | request_at_fall[75] | request_at_fall[74]) !== 1'b1 || request === request_at_fall);

  always_ff @(posedge capture_clock) begin
    captured <= read_data;
  end

  // only the bank that read the beat now at stage 3 drives its entry, so the
  // background unit ORs the banks instead of muxing them
  assign entry = captured & {64{selected}};

endmodule
