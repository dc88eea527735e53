// Valid-sample counter, page state and aligned swap and capture starts.
module dpd_swap (
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_valid,
  input  logic [4:0]  align_shift,
  input  logic [31:0] swap_offset,
  input  logic [31:0] cap_offset,
  input  logic        swap_req,
  input  logic [1:0]  swap_target,
  output logic        swap_ack,
  input  logic        cap_req,
  output logic        cap_ack,
  output logic        cap_start,
  output logic [1:0]  page_e2,
  output logic [1:0]  page_state,
  output logic [31:0] sample_count,
  output logic [31:0] swap_count,
  output logic [31:0] swap_sample
);

  // A request is armed on the 16th clk_smp edge after the clk_qtr edge that
  // raised it, so the first sample that may land is the one loaded at e0 on
  // that edge.
  localparam logic [3:0] ARM_LAST = 4'd15;

  // The capture starts when the DAC port register takes the output of the
  // landing sample, nine edges after the landing is registered.
  localparam logic [3:0] START_DELAY = 4'd9;

  // E0 VALID PORT REGISTER

  logic valid_e0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e0 <= 1'b0;
    end else begin
      valid_e0 <= tx_valid;
    end
  end

  // SAMPLE COUNTER

  // The counter holds the number of the sample in e0 when that slot is valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
    end else if (valid_e0) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // ALIGNMENT

  logic [31:0] align_mask;
  logic        swap_aligned;
  logic        cap_aligned;

  // The mask is registered, since its decode sat ahead of the compare and
  // the swap counter's enable on the worst clk_smp path. ALIGN changes only
  // by a register write, long before a swap can use it.
  always_ff @(posedge clk) begin
    align_mask <= ~(32'hffff_ffff << align_shift);
  end

  // The offsets are clk_qtr registers, whose tree reaches its registers
  // later than the clk_smp tree reaches the swap counter. Run route_h missed
  // functional setup at SS by 24.6 ps from swap_offset through the compare
  // to swap_count[31], with the clk_qtr launch 80 ps after the capture, so
  // the compare starts from clk_smp copies. An offset is then read one
  // clk_smp cycle after it changes; a write reaches it through the APB
  // handshake in any case.
  logic [31:0] swap_offset_q;
  logic [31:0] cap_offset_q;
  logic [31:0] swap_before_q;                      // offset - 1
  logic [31:0] cap_before_q;

  always_ff @(posedge clk) begin
    swap_offset_q <= swap_offset;
    cap_offset_q <= cap_offset;
    swap_before_q <= swap_offset - 32'd1;
    cap_before_q <= cap_offset - 32'd1;
  end

  // The flags are registered for the count that the counter takes on the
  // same edge, since the compare and the swap counter's enable in one cycle
  // still missed clk_smp setup (-30.2 ps at global route in run route_k,
  // -3.0 ps at sign-off in run route_j). A count one past the last is
  // aligned to OFFSET when the last is aligned to OFFSET - 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_aligned <= (swap_offset_q & align_mask) == 32'd0;
      cap_aligned <= (cap_offset_q & align_mask) == 32'd0;
    end else if (valid_e0) begin
      swap_aligned <= ((sample_count ^ swap_before_q) & align_mask) == 32'd0;
      cap_aligned <= ((sample_count ^ cap_before_q) & align_mask) == 32'd0;
    end else begin
      swap_aligned <= ((sample_count ^ swap_offset_q) & align_mask) == 32'd0;
      cap_aligned <= ((sample_count ^ cap_offset_q) & align_mask) == 32'd0;
    end
  end

  // SWAP

  // The request toggles are clk_qtr registers taken without a synchronizer.
  // The clocks are synchronous and the path is timed at one clk_smp cycle.
  logic [3:0] swap_wait;
  logic       swap_armed;
  logic       swap_land;

  assign swap_land = swap_armed & valid_e0 & swap_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_wait <= '0;
      swap_armed <= 1'b0;
    end else begin
      if (swap_wait != 4'd0) begin
        swap_wait <= swap_wait + 4'd1;
      end else if (swap_req != swap_ack && !swap_armed) begin
        swap_wait <= 4'd1;
      end

      if (swap_wait == ARM_LAST) begin
        swap_armed <= 1'b1;
      end else if (swap_land) begin
        swap_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_ack <= 1'b0;
      swap_count <= '0;
      swap_sample <= '0;
    end else if (swap_land) begin
      swap_ack <= !swap_ack;
      swap_count <= swap_count + 32'd1;
      swap_sample <= sample_count;
    end
  end

  // PAGE STATE

  // page_state belongs to the slot in e1 and page_e2 to the slot in e2, both
  // loaded on the same edges as the datapath registers of those slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_state <= 2'd0;
      page_e2 <= 2'd0;
    end else begin
      if (swap_land) begin
        page_state <= swap_target;
      end
      page_e2 <= page_state;
    end
  end

  // CAPTURE START

  logic [3:0] cap_wait;
  logic       cap_armed;
  logic       cap_land;
  logic [3:0] cap_delay;

  assign cap_land = cap_armed & valid_e0 & cap_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_wait <= '0;
      cap_armed <= 1'b0;
      cap_delay <= '0;
      cap_start <= 1'b0;
      cap_ack <= 1'b0;
    end else begin
      if (cap_wait != 4'd0) begin
        cap_wait <= cap_wait + 4'd1;
      end else if (cap_req != cap_ack && !cap_armed && cap_delay == 4'd0) begin
        cap_wait <= 4'd1;
      end

      if (cap_wait == ARM_LAST) begin
        cap_armed <= 1'b1;
      end else if (cap_land) begin
        cap_armed <= 1'b0;
      end

      if (cap_land) begin
        cap_delay <= START_DELAY;
      end else if (cap_delay != 4'd0) begin
        cap_delay <= cap_delay - 4'd1;
      end

      cap_start <= (cap_delay == 4'd1);
      if (cap_delay == 4'd1) begin
        cap_ack <= !cap_ack;
      end
    end
  end

endmodule
