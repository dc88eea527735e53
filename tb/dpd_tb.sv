// Self-checking top-level testbench of the predistorter, driven by a command script.
`timescale 1ns/1ps
module dpd_tb;

  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int PIPE_DEPTH = 10;
  localparam int RELEASE_EDGES = 11;
  localparam int ERROR_LIMIT = 10;
  localparam int QUEUE_DEPTH = 64;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam longint PCLK_PS = 10000;
  localparam longint PCLK_FIRST_RISE_PS = 3271;
  localparam longint START_RESET_PS = 30000;
  localparam int LATENCY_QUIET_SLOTS = 12;
  localparam int INITIAL_RESET_EDGES = 4;
  localparam int CUT_IDLE_CYCLES = 6;
  localparam int SYNC_EDGES = 2;
  localparam int ACCESS_QTR_EDGES = 3;
  localparam int CLEAR_EDGES = 10;

  // SCRIPT OPCODES
  localparam logic [7:0] OP_SEED = 8'h01;
  localparam logic [7:0] OP_AMP = 8'h02;
  localparam logic [7:0] OP_GAPS = 8'h03;
  localparam logic [7:0] OP_PA = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_STOP = 8'h06;
  localparam logic [7:0] OP_WAIT_SLOT = 8'h10;
  localparam logic [7:0] OP_WAIT_NS = 8'h11;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_POLL = 8'h22;
  localparam logic [7:0] OP_FIGURE = 8'h23;
  localparam logic [7:0] OP_TABLE = 8'h30;
  localparam logic [7:0] OP_SWAP = 8'h31;
  localparam logic [7:0] OP_CORE_RESET = 8'h40;
  localparam logic [7:0] OP_APB_RESET = 8'h41;
  localparam logic [7:0] OP_WRITE_RESET = 8'h42;
  localparam logic [7:0] OP_APB_CUT = 8'h43;
  localparam logic [7:0] OP_LATENCY = 8'h50;
  localparam logic [7:0] OP_END = 8'hFF;

  // REGISTERS USED BY THE BENCH
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h004;

  // PORTS
  logic clk_smp = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [23:0] tx_a_data = '0;
  logic [23:0] tx_b_data = '0;
  logic tx_valid = 1'b0;
  logic [27:0] dac_a_data;
  logic [27:0] dac_b_data;
  logic [23:0] fb_a_data = '0;
  logic [23:0] fb_b_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dpd dut (
    .clk_smp   (clk_smp),
    .rst_n     (rst_n),
    .tx_a_data (tx_a_data),
    .tx_b_data (tx_b_data),
    .tx_valid  (tx_valid),
    .dac_a_data(dac_a_data),
    .dac_b_data(dac_b_data),
    .fb_a_data (fb_a_data),
    .fb_b_data (fb_b_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // FIXED-POINT ARITHMETIC
  function automatic longint rnd(longint x, int s);
    if (s == 0)
      return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint upper16(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lower16(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic int sx12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // TIME
  longint period_ps = 0;
  longint first_rise_ps = 0;

  // $realtime is copied to a variable first, because inside a larger expression it comes out in whole ns.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    time_ns = time_ns * 1000.0;
    return longint'(time_ns);
  endfunction

  task automatic wait_ps(longint ps);
    real delay_ns;
    if (ps > 0) begin
      delay_ns = real'(ps) * 0.001;
      #(delay_ns);
    end
  endtask

  // A reset edge exactly on a rising clk_smp edge would race the synchronizer, so it is moved by 1 ps.
  task automatic avoid_clk_smp_edge();
    if ((now_ps() - first_rise_ps) % period_ps == 0)
      wait_ps(1);
  endtask

  // VERDICT
  int errors = 0;
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d problems, the first one reported above", errors);
      $fatal(1, "dpd_tb stopped");
    end
  endtask

  task automatic report(string text);
    errors++;
    $display("ERROR at %0d ps: %s", now_ps(), text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d problems", errors);
      finish_run();
    end
  endtask

  task automatic script_problem(int word, string text);
    errors++;
    $display("ERROR in the script at word %0d: %s", word, text);
    finish_run();
  endtask

  // RUN SETUP
  string test_name;
  string script_path;
  logic [31:0] script [SCRIPT_WORDS];
  int taps = 0;

  // STREAM STATE
  bit streaming = 0;
  bit start_request = 0;
  bit stop_request = 0;
  bit slot_zero_next = 0;
  logic [31:0] seed_a = 32'h1;
  logic [31:0] seed_b = 32'h2;
  int amp_a = 0;
  int amp_b = 0;
  int gap_period = 0;
  int gap_length = 0;
  int gap_position = 0;

  // RESET AND SLOT STATE
  longint edge_count = 0;
  longint last_edge_ps = 0;
  longint slot = 0;
  bit core_down = 1'b1;
  int edges_since_rise = 0;
  int epoch = -1;
  int resets_requested = 0;
  bit renumber_pending = 0;
  event slot_loaded;

  // CLK_QTR EDGES AS THE RELEASE ORDER PLACES THEM
  bit dividers_running = 0;
  longint divider_edge = 0;
  bit qtr_rise = 0;
  longint last_clear_ps = -1;
  bit clear_seen = 0;

  // PA MODEL STATE
  int loop_delay = 0;
  logic [31:0] pa_c1 [2];
  logic [31:0] pa_c3 [2];
  logic [31:0] pa_k [2];
  logic [27:0] dac_history_a [64];
  logic [27:0] dac_history_b [64];

  // INPUT RING, ONE ENTRY PER CLK_SMP EDGE
  bit in_taking [16];
  bit in_valid [16];
  logic [23:0] in_a [16];
  logic [23:0] in_b [16];
  int in_epoch [16];
  longint in_slot [16];
  longint in_edge [16];

  // SCOREBOARD TABLES, INDEXED BY TABLE CODE, PAGE AND BIN
  logic [31:0] gain [8][2][64];
  bit gain_known [8][2][64];

  int table_code_queue [QUEUE_DEPTH];
  int table_page_queue [QUEUE_DEPTH];
  longint table_edge_queue [QUEUE_DEPTH];
  logic [31:0] table_gain_queue [QUEUE_DEPTH][64];
  int table_head = 0;
  int table_tail = 0;

  longint swap_sample_queue [QUEUE_DEPTH];
  int swap_target_queue [QUEUE_DEPTH];
  int swap_epoch_queue [QUEUE_DEPTH];
  int swap_head = 0;
  int swap_tail = 0;

  // SCOREBOARD STATE
  bit scoreboard_running = 0;
  int scoreboard_page = 0;
  longint scoreboard_count = 0;
  longint tap1_i [2];
  longint tap1_q [2];
  longint tap2_i [2][2];
  longint tap2_q [2][2];
  logic [27:0] expect_a = '0;
  logic [27:0] expect_b = '0;
  longint expect_slot = 0;
  longint expect_sample = 0;
  int expect_page = 0;
  bit checking = 0;
  longint compared = 0;

  // LATENCY STATE
  bit latency_armed [2];
  bit latency_waiting [2];
  longint latency_edge [2];
  int quiet_slots [2];

  // CLOCK GENERATORS
  task automatic run_clk_smp();
    longint high_ps;
    longint low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      wait_ps(low_ps);
      clk_smp = 1'b1;
      wait_ps(high_ps);
      clk_smp = 1'b0;
    end
  endtask

  task automatic run_pclk();
    wait_ps(PCLK_FIRST_RISE_PS);
    forever begin
      pclk = 1'b1;
      wait_ps(PCLK_PS / 2);
      pclk = 1'b0;
      wait_ps(PCLK_PS / 2);
    end
  endtask

  // SAMPLE PATH EXPECTATION
  function automatic int bin_of(logic [23:0] sample);
    longint i;
    longint q;
    longint s;
    i = longint'($signed(sample[23:12]));
    q = longint'($signed(sample[11:0]));
    s = (i * i + q * q) >>> 16;
    return (s > 63) ? 63 : int'(s);
  endfunction

  task automatic need_gain(int code, int page, int bin, longint slot_number, int branch);
    if (!gain_known[code][page][bin])
      report($sformatf("slot %0d branch %s needs table code %0d page %0d bin %0d, which no TABLE command set",
                       slot_number, branch == 0 ? "A" : "B", code, page, bin));
  endtask

  task automatic branch_output(int branch, logic [23:0] x, logic [23:0] v, int page, longint slot_number,
                               output logic [27:0] y);
    longint xi;
    longint xq;
    longint vi;
    longint vq;
    longint g0i;
    longint g0q;
    longint g1i;
    longint g1q;
    longint gci;
    longint gcq;
    longint g2i;
    longint g2q;
    longint si;
    longint sq;
    longint yi;
    longint yq;
    int bin;
    int binv;
    int table_page;
    logic [31:0] word;

    xi = longint'($signed(x[23:12]));
    xq = longint'($signed(x[11:0]));
    vi = longint'($signed(v[23:12]));
    vq = longint'($signed(v[11:0]));
    bin = bin_of(x);
    binv = bin_of(v);
    g0i = 16384;
    g0q = 0;
    g1i = 0;
    g1q = 0;
    gci = 0;
    gcq = 0;
    g2i = 0;
    g2q = 0;

    if (page != 0) begin
      table_page = page - 1;
      if (x != 0) begin
        need_gain(2 * branch, table_page, bin, slot_number, branch);
        if (taps >= 2)
          need_gain(2 * branch + 1, table_page, bin, slot_number, branch);
        if (taps == 3)
          need_gain(6 + branch, table_page, bin, slot_number, branch);
      end
      if (v != 0)
        need_gain(4 + branch, table_page, binv, slot_number, branch);
      word = gain[2 * branch][table_page][bin];
      g0i = upper16(word);
      g0q = lower16(word);
      if (taps >= 2) begin
        word = gain[2 * branch + 1][table_page][bin];
        g1i = upper16(word);
        g1q = lower16(word);
      end
      word = gain[4 + branch][table_page][binv];
      gci = upper16(word);
      gcq = lower16(word);
      if (taps == 3) begin
        word = gain[6 + branch][table_page][bin];
        g2i = upper16(word);
        g2q = lower16(word);
      end
    end

    si = g0i * xi - g0q * xq + tap1_i[branch] + gci * vi - gcq * vq + tap2_i[branch][1];
    sq = g0i * xq + g0q * xi + tap1_q[branch] + gci * vq + gcq * vi + tap2_q[branch][1];

    tap1_i[branch] = g1i * xi - g1q * xq;
    tap1_q[branch] = g1i * xq + g1q * xi;
    tap2_i[branch][1] = tap2_i[branch][0];
    tap2_q[branch][1] = tap2_q[branch][0];
    tap2_i[branch][0] = g2i * xi - g2q * xq;
    tap2_q[branch][0] = g2i * xq + g2q * xi;

    yi = sat(rnd(si, 12), 14);
    yq = sat(rnd(sq, 12), 14);
    y = {yi[13:0], yq[13:0]};
  endtask

  task automatic clear_history();
    for (int b = 0; b < 2; b++) begin
      tap1_i[b] = 0;
      tap1_q[b] = 0;
      tap2_i[b][0] = 0;
      tap2_q[b][0] = 0;
      tap2_i[b][1] = 0;
      tap2_q[b][1] = 0;
    end
  endtask

  task automatic apply_tables(longint up_to_edge);
    while (table_head != table_tail && table_edge_queue[table_head] <= up_to_edge) begin
      for (int bin = 0; bin < 64; bin++) begin
        gain[table_code_queue[table_head]][table_page_queue[table_head]][bin] = table_gain_queue[table_head][bin];
        gain_known[table_code_queue[table_head]][table_page_queue[table_head]][bin] = 1'b1;
      end
      table_head = (table_head + 1) % QUEUE_DEPTH;
    end
  endtask

  task automatic take_swaps(int slot_epoch, longint number);
    while (swap_head != swap_tail) begin
      if (swap_epoch_queue[swap_head] < slot_epoch) begin
        $display("note: SWAP to state %0d at sample %0d was cut off by a core reset",
                 swap_target_queue[swap_head], swap_sample_queue[swap_head]);
      end else if (swap_epoch_queue[swap_head] > slot_epoch) begin
        break;
      end else if (swap_sample_queue[swap_head] == number) begin
        scoreboard_page = swap_target_queue[swap_head];
      end else if (swap_sample_queue[swap_head] < number) begin
        report($sformatf("SWAP for sample %0d came after that sample had passed (now at sample %0d)",
                         swap_sample_queue[swap_head], number));
      end else begin
        break;
      end
      swap_head = (swap_head + 1) % QUEUE_DEPTH;
    end
  endtask

  // Outputs are formed when they are due, 10 slots after their input, so a SWAP may follow its sample by that much.
  task automatic expect_output(int index);
    logic [23:0] x_a;
    logic [23:0] x_b;

    apply_tables(in_edge[index]);
    expect_slot = in_slot[index];
    expect_sample = -1;
    if (!in_taking[index]) begin
      scoreboard_running = 1'b0;
      clear_history();
      expect_a = '0;
      expect_b = '0;
      expect_page = 0;
      return;
    end

    if (!scoreboard_running) begin
      scoreboard_running = 1'b1;
      scoreboard_page = 0;
      scoreboard_count = 0;
      clear_history();
    end

    x_a = in_valid[index] ? in_a[index] : 24'h0;
    x_b = in_valid[index] ? in_b[index] : 24'h0;
    if (in_valid[index]) begin
      take_swaps(in_epoch[index], scoreboard_count);
      expect_sample = scoreboard_count;
      scoreboard_count++;
    end
    expect_page = scoreboard_page;
    branch_output(0, x_a, x_b, scoreboard_page, in_slot[index], expect_a);
    branch_output(1, x_b, x_a, scoreboard_page, in_slot[index], expect_b);
  endtask

  // EDGE BOOKKEEPING AND EXPECTATION
  always @(posedge clk_smp) begin
    int index;
    edge_count++;
    last_edge_ps = now_ps();

    if (!rst_n) begin
      core_down = 1'b1;
      edges_since_rise = 0;
      dividers_running = 1'b0;
      clear_seen = 1'b0;
    end else if (core_down) begin
      edges_since_rise++;
      if (edges_since_rise == SYNC_EDGES) begin
        dividers_running = 1'b1;
        divider_edge = edge_count;
      end
      if (edges_since_rise == CLEAR_EDGES) begin
        last_clear_ps = now_ps();
        clear_seen = 1'b1;
      end
      if (edges_since_rise == RELEASE_EDGES) begin
        core_down = 1'b0;
        epoch++;
        if (epoch >= resets_requested)
          renumber_pending = 1'b0;
      end
    end

    if (slot_zero_next || (!core_down && edges_since_rise == RELEASE_EDGES)) begin
      slot = 0;
      slot_zero_next = 1'b0;
    end else begin
      slot++;
    end
    if (!core_down)
      edges_since_rise = RELEASE_EDGES + 1;

    // clk_qtr rises on the edges after the synchronizer release, then every fourth
    qtr_rise = dividers_running && edge_count > divider_edge && (edge_count - divider_edge - 1) % 4 == 0;
    if (qtr_rise)
      watch_qtr_edge();

    index = int'(edge_count % 16);
    in_taking[index] = !core_down;
    in_valid[index] = tx_valid;
    in_a[index] = tx_a_data;
    in_b[index] = tx_b_data;
    in_epoch[index] = epoch;
    in_slot[index] = slot;
    in_edge[index] = edge_count;

    for (int b = 0; b < 2; b++) begin
      logic [23:0] x;
      x = (b == 0) ? tx_a_data : tx_b_data;
      if (core_down || !tx_valid || x == 0) begin
        quiet_slots[b]++;
      end else begin
        if (latency_armed[b] && quiet_slots[b] >= LATENCY_QUIET_SLOTS) begin
          latency_armed[b] = 1'b0;
          latency_waiting[b] = 1'b1;
          latency_edge[b] = edge_count;
        end
        quiet_slots[b] = 0;
      end
    end

    if (edge_count > PIPE_DEPTH) begin
      expect_output(int'((edge_count - PIPE_DEPTH) % 16));
    end else begin
      expect_a = '0;
      expect_b = '0;
      expect_slot = slot;
      expect_sample = -1;
    end
    if (core_down) begin
      expect_a = '0;
      expect_b = '0;
    end
    // From a random start an asynchronous reset already low at time 0 acts only on the first clock edges.
    if (edge_count >= INITIAL_RESET_EDGES)
      checking = 1'b1;

    -> slot_loaded;
  end

  // COMPARISON, PA MODEL AND STREAM DRIVER
  function automatic logic [23:0] pa_model(logic [27:0] u, logic [27:0] u_other, logic [31:0] c1, logic [31:0] c3,
                                           logic [31:0] k);
    longint ui;
    longint uq;
    longint oi;
    longint oq;
    longint p;
    longint t3i;
    longint t3q;
    longint zi;
    longint zq;
    longint fi;
    longint fq;
    ui = longint'($signed(u[27:14]));
    uq = longint'($signed(u[13:0]));
    oi = longint'($signed(u_other[27:14]));
    oq = longint'($signed(u_other[13:0]));
    p = rnd(ui * ui + uq * uq, 13);
    t3i = rnd(ui * p, 13);
    t3q = rnd(uq * p, 13);
    zi = rnd(upper16(c1) * ui - lower16(c1) * uq, 14) + rnd(upper16(c3) * t3i - lower16(c3) * t3q, 14)
       + rnd(upper16(k) * oi - lower16(k) * oq, 14);
    zq = rnd(upper16(c1) * uq + lower16(c1) * ui, 14) + rnd(upper16(c3) * t3q + lower16(c3) * t3i, 14)
       + rnd(upper16(k) * oq + lower16(k) * oi, 14);
    fi = sat(rnd(zi, 2), 12);
    fq = sat(rnd(zq, 2), 12);
    return {fi[11:0], fq[11:0]};
  endfunction

  function automatic logic [23:0] test_sample(logic [31:0] s1, logic [31:0] s2, int amp);
    int i;
    int q;
    i = ((sx12(s1[11:0]) + sx12(s1[27:16])) * amp) >>> 12;
    q = ((sx12(s2[11:0]) + sx12(s2[27:16])) * amp) >>> 12;
    return {i[11:0], q[11:0]};
  endfunction

  task automatic mismatch(string branch, logic [27:0] expected, logic [27:0] actual);
    string source;
    if (core_down)
      source = "core in reset";
    else if (expect_sample < 0)
      source = $sformatf("output of slot %0d, no sample", expect_slot);
    else
      source = $sformatf("output of slot %0d, sample %0d, page state %0d", expect_slot, expect_sample, expect_page);
    report($sformatf("DAC %s mismatch at slot %0d (%s): expected I %0d Q %0d, got I %0d Q %0d",
                     branch, slot, source,
                     $signed(expected[27:14]), $signed(expected[13:0]), $signed(actual[27:14]), $signed(actual[13:0])));
  endtask

  always @(negedge clk_smp) begin
    int newest;
    int source;
    logic [31:0] s1;
    logic [31:0] s2;
    bit valid;

    if (checking) begin
      compared++;
      if (dac_a_data !== expect_a)
        mismatch("A", expect_a, dac_a_data);
      if (dac_b_data !== expect_b)
        mismatch("B", expect_b, dac_b_data);
    end

    if (latency_waiting[0] && dac_a_data != 0) begin
      latency_waiting[0] = 1'b0;
      $display("FIGURE latency_a_cycles %0d", edge_count - latency_edge[0]);
    end
    if (latency_waiting[1] && dac_b_data != 0) begin
      latency_waiting[1] = 1'b0;
      $display("FIGURE latency_b_cycles %0d", edge_count - latency_edge[1]);
    end

    // feedback for the next edge
    newest = int'(edge_count % 64);
    dac_history_a[newest] = dac_a_data;
    dac_history_b[newest] = dac_b_data;
    source = int'((edge_count - loop_delay) % 64);
    if (edge_count >= loop_delay) begin
      fb_a_data = pa_model(dac_history_a[source], dac_history_b[source], pa_c1[0], pa_c3[0], pa_k[0]);
      fb_b_data = pa_model(dac_history_b[source], dac_history_a[source], pa_c1[1], pa_c3[1], pa_k[1]);
    end

    // transmit sample for the next edge
    if (start_request) begin
      start_request = 1'b0;
      streaming = 1'b1;
      slot_zero_next = 1'b1;
    end
    if (stop_request) begin
      stop_request = 1'b0;
      streaming = 1'b0;
    end
    if (streaming) begin
      valid = 1'b1;
      if (gap_period != 0) begin
        valid = gap_position < gap_period - gap_length;
        gap_position = (gap_position + 1 == gap_period) ? 0 : gap_position + 1;
      end
      if (valid) begin
        s1 = xorshift(seed_a);
        s2 = xorshift(s1);
        seed_a = s2;
        tx_a_data = test_sample(s1, s2, amp_a);
        s1 = xorshift(seed_b);
        s2 = xorshift(s1);
        seed_b = s2;
        tx_b_data = test_sample(s1, s2, amp_b);
      end
      tx_valid = valid;
    end else begin
      tx_valid = 1'b0;
      tx_a_data = '0;
      tx_b_data = '0;
    end
  end

  // APB MASTER
  int presetn_high_edges = 0;
  bit reset_on_setup = 0;
  longint reset_setup_delay_ps = 0;
  int reset_setup_low_slots = 0;
  bit prompt_access = 0;
  longint last_pclk_rise_ps = -1;
  int presetn_low_rises = 0;

  always @(negedge pclk or negedge presetn) begin
    if (!presetn)
      presetn_high_edges = 0;
    else if (presetn_high_edges < 2)
      presetn_high_edges++;
  end

  always @(posedge pclk) begin
    last_pclk_rise_ps = now_ps();
    presetn_low_rises = presetn ? 0 : presetn_low_rises + 1;
  end

  // presetn clears pready on its first pclk edge, and the slave must not answer after that.
  always @(negedge pclk) begin
    if (!presetn && pready && presetn_low_rises > 0)
      report("pready high after a pclk edge in presetn");
  end

  // CORE_STATUS bit 0 takes the cleared core reset through two pclk flops.
  // A qtr access that the slave takes, one pclk edge after its setup edge,
  // sees the core ready when the core reset cleared before the pclk edge
  // that precedes the setup edge. 2 marks a race of the two edges.
  function automatic int ready_at_take(longint setup_ps);
    if (clear_seen == 0)
      return 0;
    if (last_clear_ps == setup_ps - PCLK_PS)
      return 2;
    return (last_clear_ps < setup_ps - PCLK_PS) ? 1 : 0;
  endfunction

  // CUT TRANSFERS
  // A transfer cut by rst_n is performed on the third clk_qtr rise after
  // the request rises, two pclk edges after the setup edge, unless rst_n
  // falls first. Its response is OKAY only when a pclk edge lies between
  // that clk_qtr rise and the fall of rst_n. Equal instants are races, and
  // either response is taken there.
  bit cut_armed = 0;
  bit cut_rst_n = 0;
  bit cut_presetn = 0;
  longint cut_delay_ps = 0;
  longint cut_presetn_ps = 0;
  int cut_rst_slots = 0;
  longint cut_request_ps = 0;
  int cut_qtr_edges = 0;
  bit cut_performed = 0;
  longint cut_access_ps = 0;
  bit cut_race = 0;
  bit cut_expect_okay = 0;
  bit cut_resets_done = 1;

  task automatic watch_qtr_edge();
    if (!cut_armed || cut_performed || !rst_n)
      return;
    if (now_ps() == cut_request_ps)
      cut_race = 1'b1;
    if (now_ps() < cut_request_ps)
      return;
    cut_qtr_edges++;
    if (cut_qtr_edges == ACCESS_QTR_EDGES) begin
      cut_performed = 1'b1;
      cut_access_ps = now_ps();
    end
  endtask

  task automatic cut_resets(longint setup_ps);
    cut_request_ps = setup_ps + 2 * PCLK_PS;
    cut_qtr_edges = 0;
    cut_performed = 1'b0;
    cut_race = 1'b0;
    cut_armed = 1'b1;
    wait_ps(cut_delay_ps);
    if (cut_rst_n)
      avoid_clk_smp_edge();
    cut_armed = 1'b0;
    if (cut_performed && last_pclk_rise_ps == cut_access_ps)
      cut_race = 1'b1;
    cut_expect_okay = cut_performed && last_pclk_rise_ps > cut_access_ps;
    fork
      if (cut_rst_n) begin
        rst_n = 1'b0;
        wait_ps(longint'(cut_rst_slots) * period_ps);
        rst_n = 1'b1;
      end
      if (cut_presetn) begin
        presetn = 1'b0;
        wait_ps(cut_presetn_ps);
        presetn = 1'b1;
      end
    join
    cut_resets_done = 1'b1;
  endtask

  task automatic start_rst_n_pulse(longint delay_ps, int low_slots);
    fork
      pulse_rst_n(delay_ps, low_slots);
    join_none
  endtask

  task automatic pulse_rst_n(longint delay_ps, int low_slots);
    wait_ps(delay_ps);
    avoid_clk_smp_edge();
    rst_n = 1'b0;
    wait_ps(longint'(low_slots) * period_ps);
    rst_n = 1'b1;
  endtask

  int ready_seen = 1;

  // The transfer starts once the APB side is out of its two-flop reset
  // synchronizer, or at once after APB_CUT.
  task automatic apb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit abandoned);
    int cycles;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    if (prompt_access)
      prompt_access = 1'b0;
    else
      while (presetn_high_edges < 2)
        @(negedge pclk);
    @(posedge pclk);
    ready_seen = ready_at_take(now_ps());
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address[11:0];
    pwdata <= write ? data : 32'h0;
    if (reset_on_setup) begin
      reset_on_setup = 1'b0;
      start_rst_n_pulse(reset_setup_delay_ps, reset_setup_low_slots);
    end
    if (!cut_resets_done && !cut_armed)
      fork
        cut_resets(now_ps());
      join_none
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        abandoned = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        psel <= 1'b0;
        penable <= 1'b0;
        break;
      end
      cycles++;
      if (cycles > APB_TIMEOUT_CYCLES) begin
        report($sformatf("APB transfer to 0x%03h got no pready in %0d pclk cycles", address[11:0], cycles));
        psel <= 1'b0;
        penable <= 1'b0;
        break;
      end
    end
    if (abandoned)
      $display("note: APB access to 0x%03h (write %0d) abandoned by presetn", address[11:0], write);
  endtask

  // SCRIPT COMMANDS
  task automatic sync_to_slot();
    if (now_ps() != last_edge_ps)
      @(slot_loaded);
  endtask

  task automatic wait_slot(longint target);
    while (renumber_pending || start_request || slot_zero_next || slot < target)
      @(slot_loaded);
  endtask

  task automatic core_reset(int low_slots, longint phase_ps);
    if (phase_ps <= 0)
      phase_ps = 1;
    sync_to_slot();
    resets_requested++;
    renumber_pending = 1'b1;
    start_rst_n_pulse(phase_ps, low_slots);
  endtask

  task automatic apb_reset(int low_cycles, longint phase_ps);
    if (phase_ps <= 0)
      phase_ps = 1;
    @(posedge pclk);
    wait_ps(phase_ps);
    presetn = 1'b0;
    repeat (low_cycles)
      @(posedge pclk);
    wait_ps(phase_ps);
    presetn = 1'b1;
  endtask

  task automatic command_write(int word, logic [31:0] address, logic [31:0] data, logic [31:0] expected_error);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_transfer(1'b1, address, data, read_data, error, abandoned);
    if (!abandoned && error != expected_error[0])
      report($sformatf("WRITE 0x%03h = 0x%08h at word %0d: PSLVERR %0d, expected %0d",
                       address[11:0], data, word, error, expected_error[0]));
  endtask

  task automatic command_read(int word, logic [31:0] address, logic [31:0] expected, logic [31:0] mask,
                              logic [31:0] expected_error);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_transfer(1'b0, address, 32'h0, read_data, error, abandoned);
    if (abandoned)
      return;
    if (expected_error == 2) begin
      if (ready_seen == 2) begin
        $display("note: READ at word %0d met the core ready race, PSLVERR %0d taken", word, error);
        return;
      end
      expected_error = ready_seen ? 0 : 1;
      if (!ready_seen) begin
        expected = 0;
        mask = 32'hFFFFFFFF;
      end
    end
    if ((read_data & mask) != expected || error != expected_error[0])
      report($sformatf("READ 0x%03h at word %0d: data 0x%08h PSLVERR %0d, expected 0x%08h under mask 0x%08h PSLVERR %0d",
                       address[11:0], word, read_data, error, expected, mask, expected_error[0]));
  endtask

  task automatic command_poll(int word, logic [31:0] address, logic [31:0] expected, logic [31:0] mask,
                              longint timeout_slots);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    longint start_edge;
    start_edge = edge_count;
    forever begin
      apb_transfer(1'b0, address, 32'h0, read_data, error, abandoned);
      if (!abandoned && error) begin
        report($sformatf("POLL 0x%03h at word %0d: PSLVERR", address[11:0], word));
        return;
      end
      if (!abandoned && (read_data & mask) == expected)
        return;
      if (edge_count - start_edge > timeout_slots) begin
        report($sformatf("POLL 0x%03h at word %0d: still 0x%08h after %0d slots, waiting for 0x%08h under mask 0x%08h",
                         address[11:0], word, read_data, timeout_slots, expected, mask));
        return;
      end
    end
  endtask

  // The next transfer starts on the first pclk edge after the last reset rises.
  task automatic command_cut(int word, logic [31:0] address, logic [31:0] data, bit write, longint delay_ps,
                             longint presetn_ps, int rst_slots, logic [31:0] expected_error);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    if (rst_slots > 0) begin
      resets_requested++;
      renumber_pending = 1'b1;
    end
    repeat (CUT_IDLE_CYCLES) @(posedge pclk);
    cut_rst_n = rst_slots > 0;
    cut_presetn = presetn_ps > 0;
    cut_delay_ps = delay_ps;
    cut_presetn_ps = presetn_ps;
    cut_rst_slots = rst_slots;
    cut_resets_done = 1'b0;
    apb_transfer(write, address, data, read_data, error, abandoned);
    wait (cut_resets_done);
    if (!abandoned) begin
      if (expected_error == 2 && cut_race)
        $display("note: APB_CUT at word %0d met a clock race, PSLVERR %0d taken", word, error);
      else if (expected_error == 2 && error == cut_expect_okay)
        report($sformatf("APB_CUT 0x%03h at word %0d: PSLVERR %0d, the rule gives %0d (performed %0d)",
                         address[11:0], word, error, !cut_expect_okay, cut_performed));
      else if (expected_error < 2 && error != expected_error[0])
        report($sformatf("APB_CUT 0x%03h at word %0d: PSLVERR %0d, expected %0d",
                         address[11:0], word, error, expected_error[0]));
    end else if (!cut_presetn) begin
      report($sformatf("APB_CUT 0x%03h at word %0d was abandoned without presetn", address[11:0], word));
    end
    $display("note: APB_CUT 0x%03h at word %0d, %0d ps: %s, performed on clk_qtr %0d",
             address[11:0], word, delay_ps, abandoned ? "no response" : (error ? "PSLVERR" : "OKAY"),
             cut_performed);
    prompt_access = 1'b1;
  endtask

  task automatic command_figure(int word, logic [31:0] address, logic [31:0] code);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_transfer(1'b0, address, 32'h0, read_data, error, abandoned);
    if (abandoned || error) begin
      report($sformatf("FIGURE read of 0x%03h at word %0d did not complete", address[11:0], word));
      return;
    end
    case (code)
      1: $display("FIGURE window_cycles %0d", read_data);
      default: script_problem(word, $sformatf("unknown figure code %0d", code));
    endcase
  endtask

  task automatic command_table(int word, int code, int page);
    int next;
    if (code < 0 || code > 7 || page < 0 || page > 1)
      script_problem(word, $sformatf("TABLE code %0d page %0d", code, page));
    next = (table_tail + 1) % QUEUE_DEPTH;
    if (next == table_head)
      script_problem(word, "too many TABLE commands pending");
    table_code_queue[table_tail] = code;
    table_page_queue[table_tail] = page;
    table_edge_queue[table_tail] = edge_count + 1;
    for (int bin = 0; bin < 64; bin++)
      table_gain_queue[table_tail][bin] = script[word + 3 + bin];
    table_tail = next;
  endtask

  task automatic command_swap(int word, longint sample, int target);
    int next;
    if (target < 0 || target > 2)
      script_problem(word, $sformatf("SWAP target %0d", target));
    next = (swap_tail + 1) % QUEUE_DEPTH;
    if (next == swap_head)
      script_problem(word, "too many SWAP commands pending");
    swap_sample_queue[swap_tail] = sample;
    swap_target_queue[swap_tail] = target;
    swap_epoch_queue[swap_tail] = resets_requested;
    swap_tail = next;
  endtask

  // WATCHDOG
  function automatic int argument_count(logic [7:0] opcode);
    case (opcode)
      OP_SEED, OP_AMP, OP_GAPS: return 2;
      OP_PA: return 7;
      OP_START, OP_STOP, OP_LATENCY, OP_END: return 0;
      OP_WAIT_SLOT, OP_WAIT_NS: return 1;
      OP_WRITE: return 3;
      OP_READ, OP_POLL: return 4;
      OP_FIGURE: return 2;
      OP_TABLE: return 66;
      OP_SWAP, OP_CORE_RESET, OP_APB_RESET: return 2;
      OP_WRITE_RESET: return 4;
      OP_APB_CUT: return 7;
      default: return -1;
    endcase
  endfunction

  // Sum of the longest time each command can take, checking the script's framing on the way.
  function automatic longint script_bound_ps();
    longint total;
    longint furthest_slot;
    int word;
    logic [7:0] opcode;
    total = 0;
    furthest_slot = 0;
    word = 0;
    forever begin
      if (word >= SCRIPT_WORDS)
        return -1;
      opcode = script[word][31:24];
      if (argument_count(opcode) < 0 || argument_count(opcode) != int'(script[word][23:0]))
        return -1 - longint'(word);
      case (opcode)
        OP_WAIT_SLOT: begin
          if (longint'(script[word + 1]) > furthest_slot)
            total += (longint'(script[word + 1]) - furthest_slot) * period_ps;
          furthest_slot = longint'(script[word + 1]);
        end
        OP_START: furthest_slot = 0;
        OP_CORE_RESET: begin
          furthest_slot = 0;
          total += (longint'(script[word + 1]) + 64) * period_ps;
        end
        OP_WRITE_RESET: begin
          furthest_slot = 0;
          total += (longint'(script[word + 4]) + 64) * period_ps + 100 * PCLK_PS;
        end
        OP_APB_CUT: begin
          if (script[word + 6] != 0)
            furthest_slot = 0;
          total += (longint'(script[word + 6]) + 64) * period_ps + longint'(script[word + 5])
                 + (100 + CUT_IDLE_CYCLES) * PCLK_PS + longint'(script[word + 4]);
        end
        OP_WAIT_NS: total += longint'(script[word + 1]) * 1000;
        OP_POLL: total += longint'(script[word + 4]) * period_ps + 100 * PCLK_PS;
        OP_WRITE, OP_READ, OP_FIGURE: total += 100 * PCLK_PS;
        OP_APB_RESET: total += (longint'(script[word + 1]) + 10) * PCLK_PS;
        OP_END: return total;
        default: ;
      endcase
      word += 1 + int'(script[word][23:0]);
    end
  endfunction

  task automatic watchdog(longint limit_ps);
    wait_ps(limit_ps);
    report($sformatf("watchdog: the run did not end within %0d ns", limit_ps / 1000));
    finish_run();
  endtask

  // MAIN SEQUENCE
  initial begin
    real period_ns;
    int file;
    longint bound_ps;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    int word;
    logic [7:0] opcode;
    logic [31:0] arg [4];

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.83334;
    period_ps = longint'(period_ns * 1000.0);
    first_rise_ps = period_ps - period_ps / 2;
    pa_c1[0] = '0;
    pa_c1[1] = '0;
    pa_c3[0] = '0;
    pa_c3[1] = '0;
    pa_k[0] = '0;
    pa_k[1] = '0;
    for (int i = 0; i < 64; i++) begin
      dac_history_a[i] = '0;
      dac_history_b[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      in_taking[i] = 1'b0;
      in_valid[i] = 1'b0;
      in_a[i] = '0;
      in_b[i] = '0;
      in_epoch[i] = -1;
      in_slot[i] = 0;
      in_edge[i] = 0;
    end
    for (int code = 0; code < 8; code++)
      for (int page = 0; page < 2; page++)
        for (int bin = 0; bin < 64; bin++) begin
          gain[code][page][bin] = '0;
          gain_known[code][page][bin] = 1'b0;
        end
    for (int b = 0; b < 2; b++) begin
      latency_armed[b] = 1'b0;
      latency_waiting[b] = 1'b0;
      latency_edge[b] = 0;
      quiet_slots[b] = 0;
    end
    clear_history();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=<run> given");
      errors++;
      finish_run();
    end
    script_path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(script_path, "r");
    if (file == 0) begin
      $display("ERROR: script %s not found", script_path);
      errors++;
      finish_run();
    end
    $fclose(file);
    $readmemh(script_path, script);

    bound_ps = script_bound_ps();
    if (bound_ps < 0) begin
      $display("ERROR: %s has a bad command at word %0d, or no END", script_path, -1 - bound_ps);
      errors++;
      finish_run();
    end
    bound_ps = bound_ps * 2 + 200_000_000;
    $display("run %s: clk_smp %0d ps, watchdog at %0d ns", test_name, period_ps, bound_ps / 1000);

    fork
      run_clk_smp();
      run_pclk();
      watchdog(bound_ps);
    join_none

    // both resets from a real falling edge, held past their minimum
    wait_ps(100);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_ps(START_RESET_PS);
    rst_n = 1'b1;
    presetn = 1'b1;

    apb_transfer(1'b0, ADDR_ID, 32'h0, read_data, error, abandoned);
    if (read_data[31:16] != 16'h4450 || error || read_data[3:0] < 1 || read_data[3:0] > 3) begin
      report($sformatf("ID reads 0x%08h, PSLVERR %0d", read_data, error));
      finish_run();
    end
    taps = int'(read_data[3:0]);
    do
      apb_transfer(1'b0, ADDR_CORE_STATUS, 32'h0, read_data, error, abandoned);
    while (!read_data[0] && edge_count < 2000);
    if (!read_data[0]) begin
      report("CORE_STATUS did not show the core ready after the first reset");
      finish_run();
    end

    word = 0;
    forever begin
      opcode = script[word][31:24];
      for (int i = 0; i < 4; i++)
        arg[i] = (word + 1 + i < SCRIPT_WORDS) ? script[word + 1 + i] : 32'h0;
      case (opcode)
        OP_SEED: begin
          if (arg[0] == 0 || arg[1] == 0)
            script_problem(word, "SEED of zero");
          sync_to_slot();
          seed_a = arg[0];
          seed_b = arg[1];
        end
        OP_AMP: begin
          if (arg[0] > 2047 || arg[1] > 2047)
            script_problem(word, "AMP above 2047");
          sync_to_slot();
          amp_a = int'(arg[0]);
          amp_b = int'(arg[1]);
        end
        OP_GAPS: begin
          if (arg[0] != 0 && arg[1] > arg[0])
            script_problem(word, "GAPS length above its period");
          sync_to_slot();
          gap_period = int'(arg[0]);
          gap_length = int'(arg[1]);
          gap_position = 0;
        end
        OP_PA: begin
          if (arg[0] > 31)
            script_problem(word, "PA loop delay above 31");
          sync_to_slot();
          loop_delay = int'(arg[0]);
          pa_c1[0] = script[word + 2];
          pa_c3[0] = script[word + 3];
          pa_k[0] = script[word + 4];
          pa_c1[1] = script[word + 5];
          pa_c3[1] = script[word + 6];
          pa_k[1] = script[word + 7];
        end
        OP_START: begin
          sync_to_slot();
          start_request = 1'b1;
          stop_request = 1'b0;
        end
        OP_STOP: begin
          sync_to_slot();
          stop_request = 1'b1;
        end
        OP_WAIT_SLOT: wait_slot(longint'(arg[0]));
        OP_WAIT_NS: wait_ps(longint'(arg[0]) * 1000);
        OP_WRITE: command_write(word, arg[0], arg[1], arg[2]);
        OP_READ: command_read(word, arg[0], arg[1], arg[2], arg[3]);
        OP_POLL: command_poll(word, arg[0], arg[1], arg[2], longint'(arg[3]));
        OP_FIGURE: command_figure(word, arg[0], arg[1]);
        OP_TABLE: command_table(word, int'(arg[0]), int'(arg[1]));
        OP_SWAP: command_swap(word, longint'(arg[0]), int'(arg[1]));
        OP_CORE_RESET: core_reset(int'(arg[0]), longint'(arg[1]));
        OP_APB_RESET: apb_reset(int'(arg[0]), longint'(arg[1]));
        OP_WRITE_RESET: begin
          resets_requested++;
          renumber_pending = 1'b1;
          reset_setup_delay_ps = longint'(arg[2]);
          reset_setup_low_slots = int'(arg[3]);
          reset_on_setup = 1'b1;
          command_write(word, arg[0], arg[1], 32'h1);
        end
        OP_APB_CUT: command_cut(word, arg[0], arg[1], arg[2][0], longint'(arg[3]), longint'(script[word + 5]),
                                int'(script[word + 6]), script[word + 7]);
        OP_LATENCY: begin
          latency_armed[0] = 1'b1;
          latency_armed[1] = 1'b1;
        end
        OP_END: break;
        default: script_problem(word, $sformatf("unknown opcode 0x%02h", opcode));
      endcase
      word += 1 + int'(script[word][23:0]);
    end

    // drain the pipeline and any latency measurement
    repeat (4 * PIPE_DEPTH) @(slot_loaded);
    for (int b = 0; b < 2; b++)
      if (latency_armed[b] || latency_waiting[b])
        report($sformatf("LATENCY of branch %s was not measured", b == 0 ? "A" : "B"));
    $display("run %s: %0d clk_smp edges compared, %0d slots in the last stream", test_name, compared, slot);
    finish_run();
  end

endmodule
