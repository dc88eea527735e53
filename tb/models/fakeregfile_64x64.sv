module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  logic [63:0] read_word;
  logic [63:0] read_unknown;   // masked bits of a write that came first
  logic [5:0]  read_address;
  time         read_time;
  logic [5:0]  write_address;
  logic [63:0] write_mask;
  time         write_time;
  logic [63:0] late_unknown;   // masked bits of a write that came second
  time         late_time;
  logic [63:0] unknown;

  initial begin
    read_unknown = '0;
    write_mask = '0;
    late_unknown = '0;
    for (int i = 0; i < 64; i++) begin
      memory[i] = {$urandom, $urandom};
    end
  end

  // WRITE PORT

  // Nonblocking updates keep the old word for a read on the same instant.
  // The time stamps are blocking so that the other port sees them on the
  // same instant, whichever port runs first.
  // verilator lint_off BLKSEQ
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address = waddr_in;
      write_mask = wmask_in;
      write_time = $time;
      if (read_time == $time && read_address == waddr_in) begin
        late_unknown = wmask_in;
        late_time = $time;
      end
    end
  end

  // READ PORT

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      if (write_time == $time && write_address == raddr_in) begin
        read_unknown <= write_mask;
      end else begin
        read_unknown <= '0;
      end
      read_address = raddr_in;
      read_time = $time;
    end
  end

  // verilator lint_on BLKSEQ

  // A read and a write of one word on the same instant, in either order,
  // leave the written bits unknown.
  assign unknown = read_unknown | ((late_time == read_time) ? late_unknown : '0);
  assign rdata_out = (read_word & ~unknown) | ({64{1'bx}} & unknown);

endmodule
