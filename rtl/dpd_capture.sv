// Capture of one window of predistorter output and feedback per branch.
module dpd_capture (
  input  logic         clk_smp,
  input  logic         clk_half,
  input  logic         rst,
  input  logic [23:0]  fb_a_data,
  input  logic [23:0]  fb_b_data,
  input  logic [27:0]  dac_a,
  input  logic [27:0]  dac_b,
  input  logic         cap_start,
  input  logic         cap_search,
  input  logic [4:0]   loop_delay,
  output logic         cap_done,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data_a,
  output logic [127:0] rd_data_b,
  output logic         cap_a_ce,
  output logic         cap_a_we,
  output logic [7:0]   cap_a_addr,
  output logic [127:0] cap_a_wdata,
  input  logic [127:0] cap_a_rdata,
  output logic         cap_b_ce,
  output logic         cap_b_we,
  output logic [7:0]   cap_b_addr,
  output logic [127:0] cap_b_wdata,
  input  logic [127:0] cap_b_rdata
);

  // FEEDBACK PORT REGISTERS
  logic [23:0] fb_a_q;
  logic [23:0] fb_b_q;

  always_ff @(posedge clk_smp) begin
    fb_a_q <= fb_a_data;
    fb_b_q <= fb_b_data;
  end

  // OUTPUT PACKER CONTROL
  logic       out_run;
  logic [8:0] out_next;                  // slot taken on the next edge
  logic [8:0] out_slot;
  logic       out_take;
  logic       out_full;
  logic       out_toggle;
  logic [6:0] out_word_addr;

  assign out_take = cap_start | out_run;
  assign out_slot = cap_start ? 9'd0 : out_next;
  assign out_full = out_take & (out_slot[1:0] == 2'd3);

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      out_run <= 1'b0;
      out_toggle <= 1'b0;
    end else begin
      if (out_take) begin
        out_run <= (out_slot != 9'd511);
      end
      if (out_full) begin
        out_toggle <= ~out_toggle;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (out_take) begin
      out_next <= out_slot + 9'd1;
    end
    if (out_full) begin
      out_word_addr <= out_slot[8:2];
    end
  end

  // FEEDBACK PACKER CONTROL
  // The feedback packer takes its first slot 1 + D edges after the output
  // packer, so a restart by cap_start also cancels a window in progress.
  logic       fb_wait;
  logic [4:0] fb_delay;
  logic       fb_run;
  logic [8:0] fb_next;
  logic [8:0] fb_slot;
  logic       fb_take;
  logic       fb_full;
  logic       fb_toggle;
  logic [6:0] fb_word_addr;

  assign fb_take = ~cap_start & ((fb_wait & (fb_delay == 5'd0)) | fb_run);
  assign fb_slot = fb_wait ? 9'd0 : fb_next;
  assign fb_full = fb_take & (fb_slot[1:0] == 2'd3);

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      fb_wait <= 1'b0;
      fb_run <= 1'b0;
      fb_toggle <= 1'b0;
    end else begin
      if (cap_start) begin
        fb_wait <= 1'b1;
        fb_run <= 1'b0;
      end else if (fb_take) begin
        fb_wait <= 1'b0;
        fb_run <= (fb_slot != 9'd511);
      end
      if (fb_full) begin
        fb_toggle <= ~fb_toggle;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (cap_start) begin
      fb_delay <= cap_search ? 5'd0 : loop_delay;
    end else if (fb_wait) begin
      fb_delay <= fb_delay - 5'd1;
    end
    if (fb_take) begin
      fb_next <= fb_slot + 9'd1;
    end
    if (fb_full) begin
      fb_word_addr <= fb_slot[8:2];
    end
  end

  // PACKING
  // Three slots wait in a shift register that moves only inside a window,
  // and the fourth completes the word. The word register then holds for four
  // slots, which span two clk_half edges, so a word that loses the macro to
  // the other stream is still there on the second edge.
  logic [83:0]  out_a_hist;
  logic [83:0]  out_b_hist;
  logic [71:0]  fb_a_hist;
  logic [71:0]  fb_b_hist;
  logic [111:0] out_a_word;
  logic [111:0] out_b_word;
  logic [95:0]  fb_a_word;
  logic [95:0]  fb_b_word;

  always_ff @(posedge clk_smp) begin
    if (out_take) begin
      out_a_hist <= {dac_a, out_a_hist[83:28]};
      out_b_hist <= {dac_b, out_b_hist[83:28]};
    end
    if (fb_take) begin
      fb_a_hist <= {fb_a_q, fb_a_hist[71:24]};
      fb_b_hist <= {fb_b_q, fb_b_hist[71:24]};
    end
    if (out_full) begin
      out_a_word <= {dac_a, out_a_hist};
      out_b_word <= {dac_b, out_b_hist};
    end
    if (fb_full) begin
      fb_a_word <= {fb_a_q, fb_a_hist};
      fb_b_word <= {fb_b_q, fb_b_hist};
    end
  end

  // WORD HAND-OFF TO CLK_HALF
  // Output words go first. Both streams deliver a word every second
  // clk_half cycle, so the waiting feedback word is written on the next one.
  logic         out_seen;
  logic         fb_seen;
  logic         out_ready;
  logic         fb_ready;
  logic         write_q;
  logic         last_q;
  logic [7:0]   write_addr;
  logic [111:0] write_a;
  logic [111:0] write_b;

  assign out_ready = out_toggle ^ out_seen;
  assign fb_ready = fb_toggle ^ fb_seen;

  always_ff @(posedge clk_half) begin
    if (rst) begin
      out_seen <= 1'b0;
      fb_seen <= 1'b0;
      write_q <= 1'b0;
      last_q <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      if (out_ready) begin
        out_seen <= out_toggle;
      end else if (fb_ready) begin
        fb_seen <= fb_toggle;
      end
      write_q <= out_ready | fb_ready;
      last_q <= ~out_ready & fb_ready & (fb_word_addr == 7'd127);
      if (last_q) begin
        cap_done <= ~cap_done;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (out_ready) begin
      write_addr <= {1'b0, out_word_addr};
      write_a <= out_a_word;
      write_b <= out_b_word;
    end else begin
      write_addr <= {1'b1, fb_word_addr};
      write_a <= {16'd0, fb_a_word};
      write_b <= {16'd0, fb_b_word};
    end
  end

  // MACRO PORTS
  // A pending write takes the port. The correlator reads only between
  // windows, so its requests never meet one.
  assign cap_a_ce = write_q | rd_en;
  assign cap_a_we = write_q;
  assign cap_a_addr = write_q ? write_addr : rd_addr;
  assign cap_a_wdata = {16'd0, write_a};
  assign cap_b_ce = write_q | rd_en;
  assign cap_b_we = write_q;
  assign cap_b_addr = write_q ? write_addr : rd_addr;
  assign cap_b_wdata = {16'd0, write_b};

  assign rd_data_a = cap_a_rdata;
  assign rd_data_b = cap_b_rdata;

endmodule
