module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Contents are not reset, so start from random words.
  initial begin
    for (int w = 0; w < 256; w++) begin
      mem[w] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // A write stores the whole word and leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
