// Top-level testbench of arklow_mdet, one test per +test=NAME
`timescale 1ns/1ps

module arklow_mdet_tb;

  // Register map and ring status
  localparam logic [7:0] RegId = 8'd0;
  localparam logic [7:0] RegCtrl = 8'd1;
  localparam logic [7:0] RegStatus = 8'd2;
  localparam logic [7:0] RegScCount = 8'd3;
  localparam logic [7:0] RegAnchorCount = 8'd4;
  localparam logic [7:0] RegAnchorLat = 8'd5;
  localparam logic [7:0] StatusDone = 8'd1;
  localparam logic [7:0] StatusInReset = 8'd2;
  localparam logic [7:0] StatusNoRegister = 8'd3;
  localparam logic [31:0] ResetSeen = 32'h8;

  // Latency budgets in cycles at LANES = 4. The output budget scales with the
  // subcarrier time, the anchor path does not.
  localparam int AnchorBudget = 640;
  localparam int OutputBudget = 928;
  localparam longint WatchdogCycles = 100000;

  // Writes of ANCHOR_LAT against the recording of a latency. 562 cycles are
  // 0.84 ns more than 66 ring cycles, so from one RB to the next the write
  // moves by less than a core cycle against the recording, and ten RBs take
  // it through a whole ring cycle. A write reaches the core about 85 cycles
  // after it is issued, so the two leads put it from about 8 ns before the
  // recording to 8 ns after it.
  localparam int RaceTrials = 20;
  localparam int RaceSpacing = 562;
  localparam int RaceLeadEarly = 90;
  localparam int RaceLeadLate = 82;

  // Core resets against a register access. The falling edge of rst_n steps
  // through the 40 ns after the ring edge that samples the request's last
  // byte, which spans the crossing to the core and the acknowledge's crossing
  // back.
  localparam int AnswerSteps = 81;
  localparam real AnswerStepNs = 0.5;
  localparam int AnswerResetCycles = 40;
  localparam logic [31:0] AnswerReadData = 32'h5F5B_47B2;
  localparam logic [31:0] AnswerWriteData = 32'h6E2D_9A40;
  localparam real AnswerGuardNs = 0.020;
  localparam real AnswerMoveNs = 0.3;

  // Play modes of case_player
  localparam int PlayNoOutput = 1;
  localparam int PlayClearUser = 2;
  localparam int PlayEstimateOnly = 4;
  localparam int PlaySamplesOnly = 8;

  real   period_ns = 0.941;
  string test = "workload";
  int      errors = 0;
  string   first_error = "";
  realtime first_error_time = 0.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         s_axis_est_tvalid;
  logic [47:0]  s_axis_est_tdata;
  logic         s_axis_est_tlast;
  logic         s_axis_est_tuser;
  logic         s_axis_rx_tvalid;
  logic [47:0]  s_axis_rx_tdata;
  logic         s_axis_rx_tlast;
  logic         m_axis_eq_tvalid;
  logic [191:0] m_axis_eq_tdata;
  logic         m_axis_eq_tlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  arklow_mdet dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_est_tvalid (s_axis_est_tvalid),
    .s_axis_est_tdata  (s_axis_est_tdata),
    .s_axis_est_tlast  (s_axis_est_tlast),
    .s_axis_est_tuser  (s_axis_est_tuser),
    .s_axis_rx_tvalid  (s_axis_rx_tvalid),
    .s_axis_rx_tdata   (s_axis_rx_tdata),
    .s_axis_rx_tlast   (s_axis_rx_tlast),
    .m_axis_eq_tvalid  (m_axis_eq_tvalid),
    .m_axis_eq_tdata   (m_axis_eq_tdata),
    .m_axis_eq_tlast   (m_axis_eq_tlast),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  case_player player (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .est_valid (s_axis_est_tvalid),
    .est_data  (s_axis_est_tdata),
    .est_last  (s_axis_est_tlast),
    .est_user  (s_axis_est_tuser),
    .rx_valid  (s_axis_rx_tvalid),
    .rx_data   (s_axis_rx_tdata),
    .rx_last   (s_axis_rx_tlast),
    .eq_valid  (m_axis_eq_tvalid),
    .eq_data   (m_axis_eq_tdata),
    .eq_last   (m_axis_eq_tlast)
  );

  ring_master ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // Clocks
  initial begin
    real high_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts part way into a core cycle and never lines up with it
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  // Verdict

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "test %s failed", test);
  endtask

  function automatic int error_total();
    return errors + player.errors + ring.errors;
  endfunction

  // The earliest of the three first errors
  function automatic string first_of_all();
    string   message = "";
    realtime time_of = 0.0;

    if (errors > 0) begin
      message = first_error;
      time_of = first_error_time;
    end
    if (player.errors > 0 && (message == "" || player.first_error_time < time_of)) begin
      message = player.first_error;
      time_of = player.first_error_time;
    end
    if (ring.errors > 0 && (message == "" || ring.first_error_time < time_of))
      message = ring.first_error;
    return message;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 20)
      $display("ERROR %s: %s", test, message);
  endtask

  task automatic finish_test();
    if (player.beats_seen != player.beats_scheduled)
      report_error($sformatf("%0d output beats seen, %0d expected", player.beats_seen, player.beats_scheduled));
    $display("%0d output beats checked, each at its cycle", player.beats_seen);
    if (error_total() > 0)
      fail($sformatf("%0d errors, first: %s", error_total(), first_of_all()));
    $display("BENCH PASS");
    $finish;
  endtask

  // Rising edges of both clocks
  longint  core_edges = 0;
  realtime core_rise = 0.0;
  realtime core_rise_before = 0.0;
  realtime ring_rise = 0.0;
  realtime ring_rise_before = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    core_rise_before = core_rise;
    core_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_rise_before = ring_rise;
    ring_rise = $realtime;
  end

  function automatic bit near_core_edge(input realtime at);
    real period;
    real phase;

    period = core_rise - core_rise_before;
    phase = (at - core_rise) - period * $floor((at - core_rise) / period);
    return phase < AnswerGuardNs || phase > period - AnswerGuardNs;
  endfunction

  initial begin
    #1;
    repeat (WatchdogCycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: %s still running after %0d core cycles", test, WatchdogCycles));
  end

  always @(posedge core_clk)
    if (error_total() >= 12)
      fail($sformatf("%0d errors, first: %s", error_total(), first_of_all()));

  // Register access over the ring

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;

    ring.access(1'b0, address, 32'hA5C3_3C5A, status, value);
    if (status != StatusDone)
      report_error($sformatf("read of register %0d: status %0d", address, status));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] echo;

    ring.access(1'b1, address, value, status, echo);
    if (status != StatusDone)
      report_error($sformatf("write of register %0d: status %0d", address, status));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // Bits that traffic may set meanwhile are left out
  task automatic check_bits(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register %0d reads %h, expected %h in bits %h", what, address, value, expected, mask));
  endtask

  task automatic check_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input logic [7:0] expected_status, input string what);
    logic [7:0]  status;
    logic [31:0] value;

    ring.access(write, address, data, status, value);
    if (status != expected_status)
      report_error($sformatf("%s: status %0d, expected %0d", what, status, expected_status));
  endtask

  // Both resets from time 0; returns once both domains take transfers
  task automatic start_up();
    fork
      begin
        repeat (16)
          @(negedge core_clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring.idle(3);
    player.wait_edge(player.next_edge() + 3);
  endtask

  task automatic check_id(output int lanes);
    logic [31:0] value;

    read_register(RegId, value);
    lanes = int'(value[7:0]);
    if (value[31:16] != 16'hA7D3 || value[15:8] != 8'd1)
      report_error($sformatf("ID reads %h", value));
    if (lanes != player.lanes)
      report_error($sformatf("ID gives %0d lanes; case %s is made for %0d", lanes, player.case_name, player.lanes));
  endtask

  // Registers that follow a whole case
  task automatic check_case_end(input logic [31:0] status_high, input int plays);
    check_register(RegStatus, status_high | 32'(player.golden_status), "STATUS after the case");
    check_register(RegAnchorCount, 32'(plays * player.golden_anchors), "ANCHOR_COUNT after the case");
    check_register(RegScCount, 32'(plays * player.beat_total), "SC_COUNT after the case");
  endtask

  // Every anchor's path is fixed at 250 cycles, and its stamp slot is reused only
  // four RB periods later, so the register never exceeds 250 and its bits 8 to 15
  // stay 0 whatever the input
  task automatic check_anchor_latency(input logic [31:0] value, input string what);
    if (value == 32'd0 || value > 32'(AnchorBudget))
      report_error($sformatf("%s: ANCHOR_LAT %0d, expected 1 to %0d", what, value, AnchorBudget));
  endtask

  // Tests

  task automatic run_case(input string name);
    int lanes;

    start_up();
    player.idle_noise = 1'b1;
    player.load(name);
    check_id(lanes);
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    player.wait_quiet();
    check_case_end(ResetSeen, 1);
  endtask

  task automatic run_workload();
    int          lanes;
    logic [31:0] first_latency;
    logic [31:0] last_latency;
    longint      deadline;

    start_up();
    player.load("workload");
    check_id(lanes);
    $display("FIGURE lanes %0d", lanes);
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);

    // Largest anchor latency once the first anchor is in its bank
    deadline = player.t0_of[0] + 31 + AnchorBudget + 200;
    first_latency = 32'd0;
    while (first_latency == 32'd0 && player.edge_count < deadline)
      read_register(RegAnchorLat, first_latency);
    check_anchor_latency(first_latency, "after the first anchor");

    player.wait_quiet();
    read_register(RegAnchorLat, last_latency);
    check_anchor_latency(last_latency, "at the end");
    if (last_latency != first_latency)
      report_error($sformatf("ANCHOR_LAT grew from %0d after the first anchor to %0d", first_latency, last_latency));
    check_case_end(ResetSeen, 1);

    if (player.beat_interval <= 0)
      report_error("no two consecutive subcarriers of one allocation were seen");
    if (player.output_latency <= 0 || player.output_latency > OutputBudget * 4 / player.lanes)
      report_error($sformatf("output latency %0d cycles", player.output_latency));
    $display("FIGURE subcarrier_cycles %0d", player.beat_interval);
    $display("FIGURE output_latency_cycles %0d", player.output_latency);
    $display("FIGURE anchor_latency_cycles %0d", last_latency);
  endtask

  // Core reset in mid-traffic, inside an estimate burst or an inversion, then
  // an RB in the first cycle that the ports accept
  task automatic run_core_reset(input bit in_inversion);
    int          lanes;
    int          rb;
    longint      reset_edge;
    longint      first_edge;
    logic [31:0] value;

    start_up();
    player.idle_noise = 1'b1;
    player.load("workload");
    check_id(lanes);

    // An RB late enough that outputs are already flowing
    rb = 1;
    while (rb < player.rb_total - 1 && player.offset_of(0, rb) < player.output_offset + 20)
      rb++;
    player.play(player.next_edge() + 8, 0, rb + 1, 0);
    reset_edge = player.t0_of[rb] + (in_inversion ? 31 + 100 : 14);
    player.wait_edge(reset_edge);
    if (player.next_edge() != reset_edge)
      report_error("bench: core reset placed late");
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("rst_n low from edge %0d, RB %0d started at edge %0d, %0d beats out", reset_edge, rb,
             player.t0_of[rb], player.beats_seen);
    if (player.beats_seen == 0)
      report_error("no output beat before the core reset");

    player.wait_edge(reset_edge + 24);
    check_access(1'b0, RegId, 32'h1234_5678, StatusInReset, "read of ID in core reset");
    check_access(1'b1, RegCtrl, 32'h0, StatusInReset, "write of CTRL in core reset");
    player.wait_edge(player.t0_of[rb] + 200);

    // The edge after this one samples rst_n high
    rst_n = 1'b1;
    first_edge = player.next_edge();
    player.load("short");
    player.play(first_edge + 2 - player.gap_of(0), 0, player.rb_total, 0);
    if (player.t0_of[0] != first_edge + 2)
      report_error("bench: first RB after the reset not at edge 3");

    read_register(RegStatus, value);
    if (value[3] !== 1'b1 || (value[2:0] & ~player.golden_status) != 3'd0 || value[31:4] != 28'd0)
      report_error($sformatf("STATUS reads %h after the core reset", value));
    player.wait_quiet();
    check_case_end(ResetSeen, 1);
    check_register(RegCtrl, 32'd1, "CTRL after the core reset");
    write_register(RegStatus, ResetSeen);
    check_register(RegStatus, 32'(player.golden_status), "STATUS after clearing reset seen");

    if (in_inversion)
      reset_in_filter_product();
  endtask

  // Core resets while the filter product writes a strong anchor's banks, at
  // four cycles in a row so that every phase of its work is cut once. Each
  // is followed by the weakest RB that ends an allocation of the workload,
  // whose own filter exponent must not see the strong anchor.
  task automatic reset_in_filter_product();
    logic [31:0] latency;
    int          strong_rb;
    int          weak_rb;
    longint      reset_edge;
    longint      first_edge;

    read_register(RegAnchorLat, latency);
    check_anchor_latency(latency, "before the resets in the filter product");
    player.load("workload");
    strong_rb = 0;
    weak_rb = -1;
    for (int rb = 0; rb < player.rb_total; rb++) begin
      if (player.estimate_peak(rb) > player.estimate_peak(strong_rb))
        strong_rb = rb;
      if (player.closes_allocation(rb) && (weak_rb < 0 || player.estimate_peak(rb) < player.estimate_peak(weak_rb)))
        weak_rb = rb;
    end
    if (weak_rb < 0 || player.estimate_peak(weak_rb) * 64 > player.estimate_peak(strong_rb))
      report_error("bench: workload has no weak RB ending an allocation");
    $display("resets in the filter product: RB %0d (peak %0d) cut, RB %0d (peak %0d) after", strong_rb,
             player.estimate_peak(strong_rb), weak_rb, player.estimate_peak(weak_rb));

    // The last bank write comes latency cycles after estimate beat 31
    for (int offset = 24; offset < 28; offset++) begin
      player.play(player.next_edge() + 8, strong_rb, 1, PlayNoOutput);
      reset_edge = player.t0_of[strong_rb] + 31 + longint'(latency) - offset;
      player.wait_edge(reset_edge);
      #(period_ns / 4.0);
      rst_n = 1'b0;

      // Released once the cut RB's samples have passed
      player.wait_edge(reset_edge + 24);
      player.wait_edge(player.t0_of[strong_rb] + 96 * player.sample_spacing);
      rst_n = 1'b1;
      first_edge = player.next_edge();
      player.play(first_edge + 2 - player.gap_of(weak_rb), weak_rb, 1, 0);
      player.wait_quiet();
    end

    check_register(RegStatus, ResetSeen, "STATUS after the resets in the filter product");
    check_register(RegAnchorCount, 32'd1, "ANCHOR_COUNT after the resets in the filter product");
    check_register(RegScCount, 32'd12, "SC_COUNT after the resets in the filter product");
    read_register(RegAnchorLat, latency);
    check_anchor_latency(latency, "after the resets in the filter product");
  endtask

  // CTRL.enable written after RB rb-1 starts and answered before RB rb starts,
  // late in that window so that a refused RB's anchor would have been written
  task automatic set_enable_before(input int rb, input bit enable);
    longint from_edge;
    longint done_edge;

    from_edge = player.t0_of[rb - 1] + 64;
    if (player.t0_of[rb] - 320 > from_edge)
      from_edge = player.t0_of[rb] - 320;
    player.wait_edge(from_edge);
    from_edge = player.next_edge();
    write_register(RegCtrl, {31'd0, enable});
    done_edge = player.edge_count;
    $display("CTRL.enable %0d written between edges %0d and %0d, RB %0d starts at edge %0d", enable, from_edge,
             done_edge, rb, player.t0_of[rb]);
    if (from_edge <= player.t0_of[rb - 1] || done_edge >= player.t0_of[rb])
      report_error($sformatf("bench: CTRL write for RB %0d not between RB starts", rb));
  endtask

  // The loaded case, with CTRL.enable given for each RB start
  task automatic play_enable_case();
    write_register(RegCtrl, {31'd0, player.enable_of(0)});
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    for (int rb = 1; rb < player.rb_total; rb++)
      if (player.enable_of(rb) != player.enable_of(rb - 1))
        set_enable_before(rb, player.enable_of(rb));
    player.wait_quiet();
  endtask

  // A case played into a core held in reset, released so that the first edge
  // that may take a beat is the one the case names
  task automatic play_released(input string name);
    int     release_rb;
    longint first_edge;

    player.wait_quiet();
    rst_n = 1'b0;
    player.wait_edge(player.next_edge() + 4);
    player.load(name);
    release_rb = -1;
    for (int rb = 0; rb < player.rb_total; rb++)
      if (player.release_of(rb) >= 0)
        release_rb = rb;
    if (release_rb < 0) begin
      report_error($sformatf("bench: case %s has no release", name));
      rst_n = 1'b1;
      return;
    end

    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    first_edge = player.t0_of[release_rb] + player.release_of(release_rb);
    if (first_edge - 2 < player.next_edge() + 4)
      report_error($sformatf("bench: case %s releases the core reset too soon", name));

    // The edge after this one samples rst_n high, and is edge 1
    player.wait_edge(first_edge - 2);
    rst_n = 1'b1;
    if (player.next_edge() != first_edge - 2)
      report_error($sformatf("bench: core reset of case %s released late", name));
    $display("case %s: first edge after the core reset %0d, RB %0d started at edge %0d", name, first_edge,
             release_rb, player.t0_of[release_rb]);
    player.wait_quiet();
    check_case_end(ResetSeen, 1);
  endtask

  // An allocation that starts while enable is 0, enabled while its RB 1
  // passes; then core resets released inside RB 1 of an allocation, on sample
  // beat 50, on an estimate beat with a sample beat and on one without, and an
  // idle reset with an RB at the first edge
  task automatic run_start_mid_rb();
    int lanes;

    start_up();
    player.idle_noise = 1'b1;
    player.load("enable_set");
    check_id(lanes);
    play_enable_case();
    check_case_end(ResetSeen, 1);
    check_register(RegCtrl, 32'd1, "CTRL after the case");

    play_released("release_samples");
    play_released("release_paired");
    play_released("release_estimate");
    play_released("release_idle");
  endtask

  // Enable cleared inside an allocation: the allocation ends whole, the next
  // one is refused without a late RB, and one after enable is set runs. Then
  // allocations whose continuing RB is discarded, after which enable is read.
  task automatic run_enable_clear();
    int          lanes;
    int          refused_first;
    int          refused_last;
    logic [31:0] latency;
    logic [31:0] anchors;

    start_up();
    player.idle_noise = 1'b1;
    write_register(RegStatus, ResetSeen);
    player.load("enable_clear");
    check_id(lanes);

    // The first run of RBs refused after an allocation ends
    refused_first = 0;
    while (refused_first < player.rb_total && (player.enable_of(refused_first) || player.has_output(refused_first)))
      refused_first++;
    refused_last = refused_first;
    while (refused_last + 1 < player.rb_total && !player.enable_of(refused_last + 1))
      refused_last++;
    if (refused_first < 1 || refused_last + 1 >= player.rb_total || !player.closes_allocation(refused_first - 1)
        || player.enable_of(refused_first - 1) || player.has_output(refused_last)) begin
      report_error("bench: case enable_clear has no refused allocation after a cleared enable");
      return;
    end

    write_register(RegCtrl, 32'd1);
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    anchors = 32'd0;
    for (int rb = 1; rb < player.rb_total; rb++) begin
      // Every anchor of the closing allocation is in before the refused RBs start
      if (rb == refused_first) begin
        read_register(RegAnchorLat, latency);
        check_anchor_latency(latency, "before the refused allocation");
        player.wait_edge(player.t0_of[rb - 1] + 31 + longint'(latency) + 8);
        read_register(RegAnchorCount, anchors);
        if (anchors != 32'(rb))
          report_error($sformatf("ANCHOR_COUNT %0d before the refused allocation, expected %0d", anchors, rb));
        if (player.edge_count >= player.t0_of[rb] + 31 + longint'(latency))
          report_error("bench: ANCHOR_COUNT read after the first refused RB's anchor would be in");
      end

      // Anchors stop and the clean end sets no flag
      if (rb == refused_last + 1) begin
        player.wait_edge(player.t0_of[refused_last] + 31 + longint'(latency) + 64);
        check_register(RegAnchorCount, anchors, "ANCHOR_COUNT after the refused allocation");
        check_register(RegStatus, 32'd0, "STATUS after the refused allocation");
      end

      if (player.enable_of(rb) != player.enable_of(rb - 1))
        set_enable_before(rb, player.enable_of(rb));
    end
    player.wait_quiet();
    check_case_end(32'd0, 1);
    check_register(RegCtrl, {31'd0, player.enable_of(player.rb_total - 1)}, "CTRL at the end");
  endtask

  // Ring reset released while a burst is on ring_in
  task automatic reset_inside_burst(input int late);
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring.idle(4);
    fork
      ring.send_bytes({40'd0, ring.packet(1, 1'b0, RegId, 32'd0), 24'h010101}, 11);
      begin
        ring.wait_byte(3 - late);
        #1.0;
        ring_rst_n = 1'b1;
      end
    join
    ring.expect_silence(24, $sformatf("a burst that began in ring reset, %0d edges after release", late));
  endtask

  // Ring reset in mid-packet while the core runs a case
  task automatic run_ring_reset();
    int          lanes;
    logic [31:0] value;
    longint      first_edge;

    start_up();
    player.idle_noise = 1'b1;
    player.load("short");
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    check_bits(RegStatus, ResetSeen, 32'hFFFF_FFF8, "STATUS before the ring reset");

    // Reset in byte 2 of a write for the next node
    ring.flush("the ring reset");
    fork
      ring.send_packet(ring.packet(2, 1'b1, RegCtrl, 32'd0));
      begin
        ring.wait_byte(2);
        #1.0;
        ring_rst_n = 1'b0;
      end
    join
    ring.idle(2);
    ring.send_packet(ring.packet(1, 1'b1, RegStatus, ResetSeen));
    ring.idle(2);
    ring.send_packet(ring.packet(2, 1'b0, RegId, 32'd0));
    ring.idle(3);

    // Released in byte 3 of a write to this node
    fork
      ring.send_packet(ring.packet(1, 1'b1, RegCtrl, 32'd0));
      begin
        ring.wait_byte(3);
        #1.0;
        ring_rst_n = 1'b1;
      end
    join
    ring.expect_silence(24, "packets cut by the ring reset");

    // Released inside a burst whose last 8 bytes, from the third or fourth
    // edge counting the one that samples ring_rst_n high, make a read of ID
    for (int late = 2; late <= 3; late++)
      reset_inside_burst(late);

    // Truncated and overlong packets are dropped whole
    ring.send_bytes({64'd0, ring.packet(1, 1'b1, RegCtrl, 32'd0)}, 5);
    check_register(RegCtrl, 32'd1, "CTRL after a truncated write");
    ring.expect_silence(16, "after a truncated packet");
    ring.send_bytes({56'd0, 8'h01, ring.packet(1, 1'b1, RegStatus, ResetSeen)}, 9);
    check_bits(RegStatus, ResetSeen, 32'hFFFF_FFF8, "STATUS after an overlong write");
    ring.expect_silence(16, "after an overlong packet");

    ring.forward(2, 1'b1, RegCtrl, 32'd0);
    ring.forward(2, 1'b0, RegStatus, 32'hFFFF_FFFF);
    ring.pass_through(ring.packet(0, 1'b0, RegCtrl, 32'h0000_0001) | 64'h0100_0000);

    // Only the writes meant for this node take effect
    write_register(RegStatus, ResetSeen);
    player.wait_quiet();
    check_id(lanes);
    check_register(RegCtrl, 32'd1, "CTRL");
    check_case_end(32'd0, 1);
    read_register(RegAnchorLat, value);
    check_anchor_latency(value, "after the case");
    write_register(RegAnchorLat, 32'h0000_0040);
    check_register(RegAnchorLat, 32'd0, "ANCHOR_LAT after a write");

    // A packet in the first ring cycle after a reset, counting the edge that
    // samples ring_rst_n high as edge 1
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring.idle(6);
    ring_rst_n = 1'b1;
    first_edge = ring.ring_edge + 1;
    ring.idle(1);
    check_id(lanes);
    if (ring.tx_first_edge != first_edge + 2)
      report_error("bench: packet after the ring reset not at edge 3");
  endtask

  task automatic run_registers();
    int          lanes;
    int          rb;
    logic [31:0] value;
    logic [31:0] anchors;
    logic [7:0]  status;
    logic [63:0] answer;
    longint      start;
    bit          got;

    start_up();
    player.idle_noise = 1'b1;
    player.load("short");

    // Reset values
    check_id(lanes);
    check_register(RegCtrl, 32'd1, "CTRL at reset");
    check_register(RegStatus, ResetSeen, "STATUS at reset");
    check_register(RegScCount, 32'd0, "SC_COUNT at reset");
    check_register(RegAnchorCount, 32'd0, "ANCHOR_COUNT at reset");
    check_register(RegAnchorLat, 32'd0, "ANCHOR_LAT at reset");

    // No such register
    check_access(1'b0, 8'd6, 32'h0102_0304, StatusNoRegister, "read of address 6");
    check_access(1'b0, 8'h80, 32'h0102_0304, StatusNoRegister, "read of address 128");
    check_access(1'b0, 8'hFF, 32'h0102_0304, StatusNoRegister, "read of address 255");
    check_access(1'b1, 8'd7, 32'h0000_0000, StatusNoRegister, "write of address 7");

    // Read-only registers ignore writes
    ring.access(1'b1, RegId, 32'h0000_0000, status, value);
    ring.access(1'b1, RegScCount, 32'hFFFF_FFFF, status, value);
    ring.access(1'b1, RegAnchorCount, 32'hFFFF_FFFF, status, value);
    check_id(lanes);
    check_register(RegScCount, 32'd0, "SC_COUNT after a write");
    check_register(RegAnchorCount, 32'd0, "ANCHOR_COUNT after a write");

    // CTRL holds bit 0 only
    write_register(RegCtrl, 32'hFFFF_FFFE);
    check_register(RegCtrl, 32'd0, "CTRL after writing FFFFFFFE");
    write_register(RegCtrl, 32'hFFFF_FFFF);
    check_register(RegCtrl, 32'd1, "CTRL after writing FFFFFFFF");

    // STATUS clears only the bits written with 1
    write_register(RegStatus, 32'hFFFF_FFF7);
    check_register(RegStatus, ResetSeen, "STATUS after writing FFFFFFF7");
    write_register(RegStatus, ResetSeen);
    check_register(RegStatus, 32'd0, "STATUS after writing 8");

    // A packet that arrives while the node holds one is dropped
    ring.flush("two packets back to back");
    ring.send_packet(ring.packet(1, 1'b0, RegId, 32'd0));
    ring.send_packet(ring.packet(1, 1'b1, RegCtrl, 32'd0));
    ring.receive(answer, start, got, 96);
    if (!got || answer[7:0] != 8'd0 || answer[23:8] != 16'h0000 || answer[31:24] != StatusDone
        || answer[63:48] != 16'hA7D3)
      report_error($sformatf("first of two packets: answer %s", ring.show(answer)));
    ring.expect_silence(48, "second of two packets");
    check_register(RegCtrl, 32'd1, "CTRL after a write that arrived while a read was held");

    // Other nodes' traffic
    ring.forward(2, 1'b0, RegId, 32'hCAFE_0001);
    ring.forward(2, 1'b1, RegCtrl, 32'd0);
    ring.forward(255, 1'b1, RegStatus, 32'hFFFF_FFFF);
    ring.pass_through(ring.packet(0, 1'b0, RegAnchorLat, 32'h0000_1234) | 64'h0100_0000);
    ring.pass_through(ring.packet(0, 1'b1, 8'd9, 32'h5555_AAAA) | 64'h0300_0000);
    check_register(RegCtrl, 32'd1, "CTRL after other nodes' writes");
    check_register(RegStatus, 32'd0, "STATUS after other nodes' writes");

    // Enable off while outputs are in flight: they finish, later RBs are ignored
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    player.wait_edge(player.t0_of[player.rb_total - 1] + player.rb_cycles);
    write_register(RegCtrl, 32'd0);
    player.play(player.next_edge() + 8, 0, player.rb_total, PlayNoOutput);
    player.wait_quiet();
    check_case_end(32'd0, 1);

    // Enable on again
    write_register(RegCtrl, 32'd1);
    player.play(player.next_edge() + 8, 0, player.rb_total, 0);
    player.wait_quiet();
    check_case_end(32'd0, 2);

    // Anchor latency clears on any write
    read_register(RegAnchorLat, value);
    check_anchor_latency(value, "after two cases");
    write_register(RegAnchorLat, 32'hFFFF_FFFF);
    check_register(RegAnchorLat, 32'd0, "ANCHOR_LAT after a write");

    // Each flag alone, from the RB that closes the case's allocation: its
    // estimate without samples, its samples without an estimate, and the RB
    // whole without tuser (late RB, output as before but without tlast)
    rb = player.rb_total - 1;
    while (rb > 0 && !player.closes_allocation(rb))
      rb--;
    if (!player.closes_allocation(rb))
      report_error("case short has no allocation end to replay");
    write_register(RegStatus, 32'h7);
    check_register(RegStatus, 32'd0, "STATUS after clearing the case's flags");
    player.play(player.next_edge() + 8, rb, 1, PlayEstimateOnly);
    player.wait_quiet();
    check_register(RegStatus, 32'h1, "STATUS after an estimate without samples");
    player.play(player.next_edge() + 8, rb, 1, PlaySamplesOnly);
    player.wait_quiet();
    check_register(RegStatus, 32'h3, "STATUS after samples without an estimate");
    read_register(RegAnchorCount, anchors);
    player.play(player.next_edge() + 8, rb, 1, PlayClearUser);
    player.wait_quiet();
    check_register(RegStatus, 32'h7, "STATUS after an RB without its next anchor");
    check_register(RegAnchorCount, anchors + 32'd1, "ANCHOR_COUNT after the lone RB");
    write_register(RegStatus, 32'h2);
    check_register(RegStatus, 32'h5, "STATUS after clearing bit 1");
    write_register(RegStatus, 32'h5);
    check_register(RegStatus, 32'h0, "STATUS after clearing bits 0 and 2");

    race_latency_clear(rb);
  endtask

  // ANCHOR_LAT written around the cycle in which a lone RB's anchor latency is
  // recorded. A write up to that cycle leaves the new latency and a later one
  // leaves 0, so ordered by how far ahead of the recording each write was
  // issued, the reads give 0 and then the latency.
  task automatic race_latency_clear(input int rb);
    logic [31:0] latency;
    logic [31:0] seen [RaceTrials];
    real         lead [RaceTrials];
    longint      first_t0;
    longint      recorded_edge;
    longint      call_edge;
    realtime     call_time;
    realtime     drive_time;
    real         cleared_lead;
    real         kept_lead;
    int          cleared;
    int          kept;

    player.play(player.next_edge() + 8, rb, 1, 0);
    player.wait_quiet();
    read_register(RegAnchorLat, latency);
    check_anchor_latency(latency, "before the writes against the recording");

    first_t0 = player.next_edge() + 16;
    for (int trial = 0; trial < RaceTrials; trial++)
      player.play(first_t0 + trial * RaceSpacing - player.gap_of(rb), rb, 1, 0);

    for (int trial = 0; trial < RaceTrials; trial++) begin
      recorded_edge = first_t0 + trial * RaceSpacing + 31 + longint'(latency);
      player.wait_edge(recorded_edge - (trial < RaceTrials / 2 ? RaceLeadEarly : RaceLeadLate));
      call_edge = player.next_edge();
      call_time = $realtime;
      write_register(RegAnchorLat, 32'd0);
      drive_time = ring.tx_first_time;
      read_register(RegAnchorLat, seen[trial]);
      lead[trial] = real'(recorded_edge - call_edge) * period_ns - (drive_time - call_time);
      if (player.edge_count >= recorded_edge + RaceSpacing - RaceLeadEarly)
        report_error("bench: ANCHOR_LAT read back after the next write was due");
    end
    player.wait_quiet();

    // The earliest write that cleared must come after the latest one that kept
    cleared = 0;
    kept = 0;
    cleared_lead = 0.0;
    kept_lead = 0.0;
    for (int trial = 0; trial < RaceTrials; trial++) begin
      $display("ANCHOR_LAT write %0.3f ns ahead of the last bank write: reads %0d", lead[trial], seen[trial]);
      if (seen[trial] == 32'd0) begin
        if (cleared == 0 || lead[trial] > cleared_lead)
          cleared_lead = lead[trial];
        cleared++;
      end else if (seen[trial] == latency) begin
        if (kept == 0 || lead[trial] < kept_lead)
          kept_lead = lead[trial];
        kept++;
      end else begin
        report_error($sformatf("ANCHOR_LAT reads %0d after a write racing a latency of %0d", seen[trial], latency));
      end
    end
    if (cleared == 0 || kept == 0)
      report_error($sformatf("bench: writes against the recording gave %0d clears and %0d kept latencies", cleared,
                             kept));
    else if (cleared_lead >= kept_lead)
      report_error($sformatf("ANCHOR_LAT cleared by a write %0.3f ns ahead, kept by one %0.3f ns ahead",
                             cleared_lead, kept_lead));
  endtask

  // One access with a core reset falling offset_ns after the ring edge n that
  // samples its last byte. The ring node toggles the request at ring edge n+2
  // and the core makes the access at the third core edge after it, which is
  // answered with status 2 exactly when it comes at or after the reset's edge 3.
  task automatic answer_against_reset(input bit write, input real offset_ns, input logic [31:0] id_value,
                                      output logic [7:0] status, output logic [7:0] expected,
                                      output int moves, output string fault, output string edges);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] register_value;
    logic [63:0] request;
    logic [63:0] answer;
    longint      start;
    bit          got;
    realtime     toggle_time;
    real         fall_ns;
    longint      toggle_edges;
    longint      fall_edges;
    longint      access_edge;
    longint      reset_edge;

    address = write ? RegCtrl : RegId;
    data = write ? AnswerWriteData : AnswerReadData;
    register_value = write ? AnswerWriteData : id_value;
    request = ring.packet(1, write, address, data);
    ring.flush("an access against a core reset");
    moves = 0;
    toggle_edges = 0;
    fall_edges = 0;

    // Bytes go out from the next falling edge, so ring edge n+2 is 11 rising edges on
    @(negedge ring_clk);
    toggle_time = ring_rise + 11 * (ring_rise - ring_rise_before);
    // A toggle within 20 ps of a core edge is ambiguous, so the packet waits one ring cycle
    while (near_core_edge(toggle_time)) begin
      @(negedge ring_clk);
      toggle_time = ring_rise + 11 * (ring_rise - ring_rise_before);
      moves++;
    end

    fork
      ring.send_packet(request);
      begin
        ring.wait_byte(7);
        @(posedge ring_clk);
        fall_ns = offset_ns;
        // A fall within 20 ps of a core edge is ambiguous, so it moves 0.3 ns later
        if (near_core_edge($realtime + fall_ns)) begin
          fall_ns += AnswerMoveNs;
          moves++;
        end
        fork
          begin
            #(fall_ns);
            rst_n = 1'b0;
            fall_edges = core_edges;
            #(AnswerResetCycles * period_ns);
            rst_n = 1'b1;
          end
          begin
            repeat (2)
              @(posedge ring_clk);
            toggle_edges = core_edges;
            if ($realtime - toggle_time > 0.001 || toggle_time - $realtime > 0.001
                || near_core_edge($realtime))
              report_error($sformatf("bench: request toggle at %0.3f ns, planned at %0.3f ns", $realtime,
                                     toggle_time));
          end
        join
      end
    join
    ring.receive(answer, start, got, 96);

    // Edge 1 of the reset is the first core edge after the fall
    access_edge = toggle_edges + 3;
    reset_edge = fall_edges + 3;
    expected = access_edge >= reset_edge ? StatusInReset : StatusDone;
    if (access_edge >= reset_edge)
      edges = $sformatf("access at edge %0d of the reset", access_edge - reset_edge + 3);
    else if (access_edge == reset_edge - 1)
      edges = "access at edge 2 of the reset";
    else
      edges = $sformatf("access %0d core edges before edge 3 of the reset", reset_edge - access_edge);

    status = answer[31:24];
    fault = "";
    if (!got)
      fault = "no answer";
    else if (answer[7:0] != 8'd0 || answer[23:8] != request[23:8])
      fault = $sformatf("answer %s has wrong hop, command or address", ring.show(answer));
    else if (status != StatusDone && status != StatusInReset)
      fault = $sformatf("status %0d with data %h, expected status %0d", status, answer[63:32], expected);
    else begin
      if (status == StatusDone && answer[63:32] != register_value)
        fault = $sformatf("status 1 with data %h, expected %h", answer[63:32], register_value);
      if (status == StatusInReset && answer[63:32] != data)
        fault = $sformatf("status 2 with data %h, expected the request's %h", answer[63:32], data);
      if (status == StatusInReset && answer[63:32] != data && answer[63:32] == register_value)
        fault = $sformatf("status 2 with data %h (the register's value), expected the request's %h",
                          answer[63:32], data);
      if (status != expected && fault != "")
        fault = $sformatf("status %0d, expected status %0d, %s", status, expected, fault);
      else if (status != expected)
        fault = $sformatf("status %0d, expected status %0d", status, expected);
    end
  endtask

  // Each answer's status must follow the access and reset edges. Status 2
  // must leave the request's data bytes as they were, and status 1 must carry
  // ID's value or the write's own data. The hazard is a reset that acts after
  // the access but before the ring node copies the answer, which must not
  // change the status beside the read data.
  task automatic sweep_answer(input bit write, input logic [31:0] id_value);
    string       name;
    string       fault;
    string       edges;
    string       outcome;
    string       previous;
    string       first_fault;
    logic [7:0]  status;
    logic [7:0]  expected;
    real         offset_ns;
    int          moves;
    int          moved;
    int          steps;
    int          done;
    int          in_reset;
    int          expected_done;
    int          expected_in_reset;
    int          failed;

    name = write ? "write of CTRL" : "read of ID";
    steps = 0;
    done = 0;
    in_reset = 0;
    expected_done = 0;
    expected_in_reset = 0;
    failed = 0;
    moved = 0;
    previous = "";
    first_fault = "";
    for (int step = 0; step < AnswerSteps; step++) begin
      offset_ns = step * AnswerStepNs;
      answer_against_reset(write, offset_ns, id_value, status, expected, moves, fault, edges);
      steps++;
      moved += moves;
      if (status == StatusDone)
        done++;
      else if (status == StatusInReset)
        in_reset++;
      if (expected == StatusDone)
        expected_done++;
      else
        expected_in_reset++;
      if (fault != "") begin
        failed++;
        outcome = {"FAIL ", fault};
        if (first_fault == "")
          first_fault = $sformatf("%s step %0d, reset %0.1f ns after the last byte, %s: %s", name, step,
                                  offset_ns, edges, fault);
      end else begin
        outcome = $sformatf("status %0d", status);
      end
      if (outcome != previous)
        $display("%s, reset %0.1f ns after the last byte (step %0d, %s): %s", name, offset_ns, step, edges,
                 outcome);
      previous = outcome;

      // Restore and settle
      player.wait_edge(player.next_edge() + 8);
      write_register(RegCtrl, 32'd1);
    end

    $display("%s: %0d steps, %0d status 1, %0d status 2, %0d failed; expected %0d status 1 and %0d status 2, %s",
             name, steps, done, in_reset, failed, expected_done, expected_in_reset,
             $sformatf("%0d moves off a core edge", moved));
    if (failed > 0)
      report_error($sformatf("%s; %0d of %0d steps failed", first_fault, failed, steps));
    if (steps == 0 || expected_done == 0 || expected_in_reset == 0)
      report_error($sformatf("bench: %s sweep gave %0d steps, %0d expecting status 1 and %0d status 2", name,
                             steps, expected_done, expected_in_reset));
  endtask

  task automatic run_reset_answer();
    int          lanes;
    logic [31:0] id_value;

    start_up();
    player.load("short");
    check_id(lanes);
    id_value = {16'hA7D3, 8'd1, 8'(lanes)};
    sweep_answer(1'b0, id_value);
    sweep_answer(1'b1, id_value);
    check_id(lanes);
    check_register(RegCtrl, 32'd1, "CTRL after the sweeps");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s", test);
    case (test)
      "workload":
        run_workload();
      "edges", "numerics", "framing":
        run_case(test);
      "core_reset_est":
        run_core_reset(1'b0);
      "core_reset_gj":
        run_core_reset(1'b1);
      "ring_reset":
        run_ring_reset();
      "registers":
        run_registers();
      "start_mid_rb":
        run_start_mid_rb();
      "enable_clear":
        run_enable_clear();
      "reset_answer":
        run_reset_answer();
      default:
        fail($sformatf("no test named %s", test));
    endcase
    finish_test();
  end

endmodule
