// Self-checking top-level testbench of pds_slice
`timescale 1ns/1ps

module pds_slice_tb;

  localparam logic [3:0] KIND_SHOT = 4'h1;
  localparam logic [3:0] KIND_STATUS = 4'hF;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_SHOTS = 1024;
  localparam int ERROR_LIMIT = 10;
  localparam logic [127:0] EMPTY_LINE = '1;

  localparam int READY_FREE = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_SLOW_STATUS = 3;

  // The specification's throughput goal for the workload, in percent
  localparam int LANE_USE_GOAL_PCT = 90;

  // Cases used as throwaway traffic ahead of a reset, and the case that is
  // swept through every cycle of a window
  localparam string TRAFFIC_CASE = "backpressure";
  localparam string SWEEP_CASE = "sort_order";

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic stripe_clk = 1'b0;
  logic shot_in_valid = 1'b0;
  logic shot_in_ready;
  logic [127:0] shot_in_data = '0;
  logic dose_out_valid;
  logic dose_out_ready = 1'b0;
  logic [127:0] dose_out_data;
  logic [255:0] stripe_in_data = '0;
  logic [255:0] stripe_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [1:0] stripe_scan_in = '0;
  logic [1:0] stripe_scan_out;

  pds_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .stripe_clk(stripe_clk),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .shot_in_data(shot_in_data),
    .dose_out_valid(dose_out_valid),
    .dose_out_ready(dose_out_ready),
    .dose_out_data(dose_out_data),
    .stripe_in_data(stripe_in_data),
    .stripe_out_data(stripe_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stripe_scan_in(stripe_scan_in),
    .stripe_scan_out(stripe_scan_out)
  );

  // Run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  real core_period_ns = 0.943;
  real stripe_period_ns = 1.25;
  real drive_ns = 0.2;
  real stripe_drive_ns = 0.3;
  longint max_cycles = 64'd1_500_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_rst_n = (test_name == "stripe");
    drive_ns = 0.25 * core_period_ns;
    stripe_drive_ns = 0.25 * stripe_period_ns;
  end

  // Clocks
  // Both half periods are whole picoseconds, so the high phase takes the
  // shorter half and the period stays exact (471 + 472 ps for 943 ps).
  initial begin
    int period_ps;
    int high_ps;
    #0;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // stripe_clk, started off the core_clk edges
  initial begin
    #0.37;
    forever begin
      #(stripe_period_ns / 2.0);
      stripe_clk = 1'b1;
      #(stripe_period_ns / 2.0);
      stripe_clk = 1'b0;
    end
  end

  // Random numbers
  // The bench keeps its own xorshift generators, so every run repeats
  // exactly from its seed whatever the simulator does with $urandom.
  logic [63:0] traffic_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] stripe_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int random_below(input int limit);
    traffic_state = xorshift(traffic_state);
    return (limit <= 1) ? 0 : int'(traffic_state[62:31] % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Errors and verdict
  int errors = 0;
  bit run_over = 1'b0;
  longint cycle = 0;

  task automatic end_run();
    if (!run_over) begin
      run_over = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  function automatic void report_error(input string text);
    if (run_over) return;
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge core_clk) begin
    if (errors >= ERROR_LIMIT && !run_over) end_run();
  end

  // Case files
  logic [127:0] in_beats [0:MAX_BEATS-1];
  logic [127:0] out_beats [0:MAX_BEATS-1];
  logic [127:0] meta [0:15];
  int in_count = 0;
  int out_count = 0;
  longint pair_count = 0;
  int window_count = 0;
  string case_name = "";

  function automatic bit file_length_is(input string file, input int length, input bit is_input);
    logic [127:0] last_line;
    logic [127:0] next_line;
    last_line = is_input ? in_beats[length-1] : out_beats[length-1];
    next_line = (length >= MAX_BEATS) ? EMPTY_LINE : (is_input ? in_beats[length] : out_beats[length]);
    if (length < 1 || last_line === EMPTY_LINE || next_line !== EMPTY_LINE) begin
      report_error($sformatf("%s does not hold exactly %0d lines", file, length));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    stem = {cases_dir, "/", name};
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = EMPTY_LINE;
      out_beats[i] = EMPTY_LINE;
    end
    for (int i = 0; i < 16; i++) meta[i] = EMPTY_LINE;

    $readmemh({stem, ".meta.hex"}, meta);
    if (meta[0] === EMPTY_LINE || meta[3] === EMPTY_LINE || meta[4] !== EMPTY_LINE) begin
      report_error($sformatf("%s.meta.hex does not hold four counts", stem));
      end_run();
      return;
    end
    if (meta[0] < 1 || meta[0] > 128'(MAX_BEATS) || meta[1] < 1 || meta[1] > 128'(MAX_BEATS)) begin
      report_error($sformatf("%s.meta.hex: beat counts %0d and %0d are outside 1 to %0d",
                             stem, meta[0], meta[1], MAX_BEATS));
      end_run();
      return;
    end
    in_count = int'(meta[0]);
    out_count = int'(meta[1]);
    pair_count = longint'(meta[2]);
    window_count = int'(meta[3]);

    $readmemh({stem, ".in.hex"}, in_beats);
    $readmemh({stem, ".out.hex"}, out_beats);
    if (!file_length_is({stem, ".in.hex"}, in_count, 1'b1) || !file_length_is({stem, ".out.hex"}, out_count, 1'b0)) begin
      end_run();
    end
  endtask

  // Input stream
  // A feed offers in_beats in order, with random idle cycles when gaps are
  // on. An aborted feed leaves its beat offered, so a reset meets a
  // waiting input beat.
  bit feed_request = 1'b0;
  bit feed_busy = 1'b0;
  bit feed_abort = 1'b0;
  int feed_gap_pct = 0;
  int feed_gap_max = 1;
  int feed_stall_per_mille = 0;
  int feed_stall_max = 1;

  task automatic feed_idle_cycles(input int count);
    for (int i = 0; i < count && !feed_abort; i++) begin
      @(posedge core_clk);
      #(drive_ns);
    end
  endtask

  always begin
    bit took;
    wait (feed_request);
    feed_request = 1'b0;
    feed_busy = 1'b1;
    for (int position = 0; position < in_count && !feed_abort; position++) begin
      if (position > 0 && feed_gap_pct > 0) begin
        shot_in_valid = 1'b0;
        if (random_below(1000) < feed_stall_per_mille) feed_idle_cycles(random_range(20, feed_stall_max));
        else if (random_below(100) < feed_gap_pct) feed_idle_cycles(random_range(1, feed_gap_max));
        if (feed_abort) break;
      end
      shot_in_data = in_beats[position];
      shot_in_valid = 1'b1;
      took = 1'b0;
      while (!took && !feed_abort) begin
        @(posedge core_clk);
        took = shot_in_valid && shot_in_ready;
        #(drive_ns);
      end
    end
    if (!feed_abort) shot_in_valid = 1'b0;
    feed_busy = 1'b0;
  end

  task automatic start_feed();
    feed_abort = 1'b0;
    feed_request = 1'b1;
    #0;
  endtask

  task automatic stop_feed(input bit keep_offer);
    feed_abort = 1'b1;
    while (feed_busy) @(posedge core_clk);
    #(drive_ns);
    if (!keep_offer) shot_in_valid = 1'b0;
  endtask

  // Output stream
  int ready_mode = READY_FREE;
  int ready_pct = 100;
  int ready_stall_per_mille = 0;
  int ready_stall_max = 1;
  int ready_stall_left = 0;
  int status_wait = 0;

  always begin
    @(posedge core_clk);
    #(drive_ns);
    if (ready_mode == READY_FREE) begin
      dose_out_ready = 1'b1;
    end else if (ready_mode == READY_HOLD) begin
      dose_out_ready = 1'b0;
    end else if (ready_mode == READY_SLOW_STATUS) begin
      if (dose_out_valid && dose_out_data[127:124] == KIND_STATUS && status_wait < 40) begin
        status_wait++;
        dose_out_ready = 1'b0;
      end else begin
        status_wait = 0;
        dose_out_ready = 1'b1;
      end
    end else if (ready_stall_left > 0) begin
      ready_stall_left--;
      dose_out_ready = 1'b0;
    end else if (random_below(1000) < ready_stall_per_mille) begin
      ready_stall_left = random_range(20, ready_stall_max);
      dose_out_ready = 1'b0;
    end else begin
      dose_out_ready = random_below(100) < ready_pct;
    end
  end

  // Port monitor and scoreboard
  // Every edge is judged once a reset of the minimum length has been seen.
  // Beats that move on the first two edges of a reset belong to the
  // discarded window and are not scored.
  bit judge = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  int reset_length = 0;
  bit took_since_rise = 1'b0;

  bit window_closed = 1'b0;
  int window_shots = 0;
  int closed_shots = 0;
  int out_shots = 0;
  int lanes = 0;

  bit case_armed = 1'b0;
  int in_taken = 0;
  int out_taken = 0;
  int status_taken = 0;
  longint close_cycle = -1;
  longint first_out_cycle = -1;
  realtime close_time = 0.0;
  realtime first_out_time = 0.0;
  int first_window_shots = 0;
  int in_waits = 0;
  int out_waits = 0;
  int reset_moves = 0;

  bit last_judged = 1'b0;
  bit last_out_valid = 1'b0;
  bit last_out_ready = 1'b0;
  logic [127:0] last_out_data = '0;

  function automatic void score_output(input logic [127:0] got);
    logic [127:0] expected;
    logic [127:0] mask;
    if (!case_armed) begin
      report_error($sformatf("output beat %032h with no case running", got));
      return;
    end
    if (out_taken >= out_count) begin
      report_error($sformatf("case %s: beat %0d is one more than the %0d expected, got %032h",
                             case_name, out_taken, out_count, got));
      return;
    end
    expected = out_beats[out_taken];
    mask = '1;
    if (expected[127:124] == KIND_STATUS) mask[3:0] = 4'h0;
    if ((got & mask) !== (expected & mask)) begin
      report_error($sformatf("case %s beat %0d: expected %032h got %032h",
                             case_name, out_taken, expected, got));
    end
  endfunction

  function automatic void check_output_form(input logic [127:0] got);
    int stored;
    int dropped;
    if (got[127:124] == KIND_SHOT) begin
      if (got[89:80] != 10'(out_shots)) begin
        report_error($sformatf("dosed shot %0d carries index %0d", out_shots, got[89:80]));
      end
      if (got[123:90] != '0) report_error($sformatf("dosed shot %0d has bits 123:90 set", out_shots));
      if (out_shots == 0 && first_out_cycle < 0 && case_armed) begin
        first_out_cycle = cycle;
        first_out_time = $realtime;
      end
      out_shots++;
    end else if (got[127:124] == KIND_STATUS) begin
      stored = (closed_shots > MAX_SHOTS) ? MAX_SHOTS : closed_shots;
      dropped = (closed_shots > MAX_SHOTS) ? closed_shots - MAX_SHOTS : 0;
      if (out_shots != stored || int'(got[18:8]) != stored || int'(got[47:32]) != dropped) begin
        report_error($sformatf("status beat says %0d stored and %0d dropped after %0d dosed shots of %0d sent",
                               got[18:8], got[47:32], out_shots, closed_shots));
      end
      if (got[31:19] != '0 || got[123:112] != '0) report_error("status beat has reserved bits set");
      if (got[3:0] < 3 || got[3:0] > 5) report_error($sformatf("status beat gives %0d lanes", got[3:0]));
      if (lanes != 0 && int'(got[3:0]) != lanes) report_error("lane count changed between windows");
      lanes = int'(got[3:0]);
      out_shots = 0;
      window_closed = 1'b0;
      if (case_armed) status_taken++;
    end else begin
      report_error($sformatf("output beat of kind %0d", got[127:124]));
    end
  endfunction

  always @(posedge core_clk) begin
    bit in_take;
    bit out_take;
    cycle = cycle + 1;
    in_take = shot_in_valid && shot_in_ready;
    out_take = dose_out_valid && dose_out_ready;

    if (cycle > max_cycles) begin
      report_error($sformatf("watchdog: run still going after %0d core_clk cycles", max_cycles));
      end_run();
    end

    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3 && (shot_in_ready || dose_out_valid)) begin
        report_error($sformatf("edge %0d of reset: shot_in_ready %0b, dose_out_valid %0b",
                               low_edges, shot_in_ready, dose_out_valid));
      end
      if (in_take || out_take) reset_moves++;
      window_closed = 1'b0;
      window_shots = 0;
      out_shots = 0;
      took_since_rise = 1'b0;
    end else begin
      if (low_edges > 0) begin
        reset_length = low_edges;
        if (low_edges >= 4) judge = 1'b1;
      end
      low_edges = 0;
      high_edges++;
    end

    if (judge && core_rst_n) begin
      if ($isunknown({shot_in_ready, dose_out_valid})) report_error("shot_in_ready or dose_out_valid unknown");

      // ready after reset
      if (in_take && high_edges <= 5) took_since_rise = 1'b1;
      if (high_edges == 5 && reset_length >= 4 && !shot_in_ready && !took_since_rise) begin
        report_error("shot_in_ready not high by the fourth edge after reset");
      end

      // output held until taken
      if (last_judged && last_out_valid && !last_out_ready) begin
        if (!dose_out_valid) report_error("dose_out_valid fell before the beat was taken");
        else if (dose_out_data !== last_out_data) report_error("dose_out_data changed while waiting for dose_out_ready");
      end

      if (dose_out_valid && !window_closed) begin
        report_error("dose_out_valid with no closed window");
      end

      if (case_armed && shot_in_valid && !shot_in_ready) in_waits++;
      if (case_armed && dose_out_valid && !dose_out_ready) out_waits++;

      if (in_take) begin
        if (window_closed) report_error($sformatf("input beat %032h taken before the status beat of the closed window", shot_in_data));
        if (case_armed) in_taken++;
        if (shot_in_data[127:124] == KIND_SHOT) begin
          window_shots++;
          if (shot_in_data[64]) begin
            window_closed = 1'b1;
            closed_shots = window_shots;
            window_shots = 0;
            if (case_armed && close_cycle < 0) begin
              close_cycle = cycle;
              close_time = $realtime;
              first_window_shots = closed_shots;
            end
          end
        end
      end

      if (out_take) begin
        if (case_armed) score_output(dose_out_data);
        check_output_form(dose_out_data);
        if (case_armed) out_taken++;
      end
    end

    last_judged = judge && core_rst_n;
    last_out_valid = dose_out_valid;
    last_out_ready = dose_out_ready;
    last_out_data = dose_out_data;
  end

  // Stripe driver and checker
  // The word sampled at edge n must stand on stripe_out_data from just
  // after edge n + 1 until edge n + 2, so it is checked at the falling
  // edge in between and again at edge n + 2.
  logic [255:0] stripe_sampled [0:1];
  int stripe_words = 0;
  longint stripe_checked = 0;

  function automatic logic [255:0] random_stripe_word();
    logic [255:0] word;
    for (int i = 0; i < 4; i++) begin
      stripe_state = xorshift(stripe_state);
      word[64*i +: 64] = stripe_state;
    end
    return word;
  endfunction

  initial begin
    stripe_sampled[0] = '0;
    stripe_sampled[1] = '0;
    stripe_in_data = random_stripe_word();
  end

  always @(posedge stripe_clk) begin
    if (stripe_words >= 2) begin
      stripe_checked++;
      if (stripe_out_data !== stripe_sampled[1]) begin
        report_error($sformatf("stripe word %0d: expected %064h got %064h at the second edge",
                               stripe_words - 2, stripe_sampled[1], stripe_out_data));
      end
    end
    stripe_sampled[1] = stripe_sampled[0];
    stripe_sampled[0] = stripe_in_data;
    stripe_words++;
    #(stripe_drive_ns);
    stripe_in_data = random_stripe_word();
  end

  always @(negedge stripe_clk) begin
    if (stripe_words >= 2 && stripe_out_data !== stripe_sampled[1]) begin
      report_error($sformatf("stripe word %0d: expected %064h got %064h after the first edge",
                             stripe_words - 2, stripe_sampled[1], stripe_out_data));
    end
  end

  // Sequencing tasks
  // The sequence runs drive_ns after a core_clk edge, so it reads the
  // monitor's state for that edge and drives well clear of the next one.
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(drive_ns);
  endtask

  // The reset falls and rises at the same random point of a cycle, so it
  // is sampled low at exactly `length` edges.
  task automatic pulse_reset(input int length);
    real phase;
    phase = (0.05 + 0.9 * random_below(1000) / 1000.0) * core_period_ns;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    case_armed = 1'b0;
    repeat (length) @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b1;
  endtask

  task automatic arm_case(input string name);
    load_case(name);
    in_taken = 0;
    out_taken = 0;
    status_taken = 0;
    close_cycle = -1;
    first_out_cycle = -1;
    first_window_shots = 0;
    in_waits = 0;
    out_waits = 0;
    case_armed = 1'b1;
  endtask

  task automatic start_case(input string name);
    arm_case(name);
    start_feed();
  endtask

  task automatic finish_case();
    longint budget;
    longint start;
    budget = 64 * longint'(in_count) + 64 * longint'(out_count) + 2 * pair_count + 20000;
    if (feed_gap_pct > 0 || ready_mode != READY_FREE) budget = 8 * budget;
    start = cycle;
    while (feed_busy || out_taken < out_count) begin
      cycles(1);
      if (cycle - start > budget) begin
        report_error($sformatf("case %s: time-out after %0d cycles with %0d of %0d input and %0d of %0d output beats taken",
                               case_name, budget, in_taken, in_count, out_taken, out_count));
        end_run();
      end
    end
    cycles(24);
    if (in_taken != in_count) begin
      report_error($sformatf("case %s: %0d input beats taken, %0d sent", case_name, in_taken, in_count));
    end
    if (status_taken != window_count) begin
      report_error($sformatf("case %s: %0d status beats, %0d windows", case_name, status_taken, window_count));
    end
    case_armed = 1'b0;
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case();
    $display("case %s: %0d input and %0d output beats checked, waits %0d in and %0d out",
             name, in_count, out_count, in_waits, out_waits);
  endtask

  task automatic free_streams();
    feed_gap_pct = 0;
    feed_stall_per_mille = 0;
    ready_mode = READY_FREE;
  endtask

  task automatic random_streams(input int gap_pct, input int gap_max, input int ready_percent,
                                input int stall_per_mille, input int stall_max);
    feed_gap_pct = gap_pct;
    feed_gap_max = gap_max;
    feed_stall_per_mille = stall_per_mille;
    feed_stall_max = stall_max;
    ready_mode = READY_RANDOM;
    ready_pct = ready_percent;
    ready_stall_per_mille = stall_per_mille;
    ready_stall_max = stall_max;
  endtask

  // A case interrupted by a reset, then a checked case that offers its
  // first beat in the cycle the reset ends
  task automatic reset_then_run(input int length, input string name);
    stop_feed(1'b1);
    if (!shot_in_valid) begin
      shot_in_data = in_beats[0];
      shot_in_valid = 1'b1;
    end
    pulse_reset(length);
    start_case(name);
    finish_case();
    $display("case %s after a reset of %0d cycles: checked, %0d beats moved on reset edges so far",
             name, length, reset_moves);
  endtask

  // Tests
  task automatic test_workload();
    longint span;
    longint rate_tenths;
    longint use_tenths;
    free_streams();
    pulse_reset(8);
    cycles(4);
    run_case("workload");
    span = first_out_cycle - close_cycle;
    if (close_cycle < 0 || span <= 0 || lanes == 0) begin
      report_error("workload: no span from the last shot to the first dosed shot");
      return;
    end
    rate_tenths = (1000 * pair_count) / span;
    use_tenths = (4000 * pair_count) / (span * lanes);
    $display("workload: %0d pairs in %0d cycles with %0d lanes", pair_count, span, lanes);
    $display("FIGURE pair_rate_pct %0d.%0d", rate_tenths / 10, rate_tenths % 10);
    $display("FIGURE lane_use_pct %0d.%0d", use_tenths / 10, use_tenths % 10);
    if (use_tenths < 10 * LANE_USE_GOAL_PCT) begin
      report_error($sformatf("workload: lane use %0d.%0d%% is below the goal of %0d%%",
                             use_tenths / 10, use_tenths % 10, LANE_USE_GOAL_PCT));
    end
    $display("FIGURE solve_from_ns %0.1f", close_time);
    $display("FIGURE solve_to_ns %0.1f", first_out_time);
  endtask

  task automatic test_backpressure();
    if (seed == 1) random_streams(30, 4, 60, 2, 300);
    else random_streams(55, 9, 30, 6, 600);
    pulse_reset(8);
    cycles(4);
    run_case("backpressure");
    pulse_reset(6);
    cycles(4);
    run_case("config");
  endtask

  // The second pass leaves every status beat waiting for 40 cycles while
  // the next beat is offered, so an early take of that beat shows. The
  // counts case then takes every status count past 1,024.
  task automatic test_config();
    free_streams();
    pulse_reset(8);
    cycles(4);
    run_case("config");
    ready_mode = READY_SLOW_STATUS;
    pulse_reset(4);
    cycles(4);
    run_case("config");
    pulse_reset(4);
    cycles(4);
    run_case("counts");
  endtask

  task automatic run_cases_after_resets(input string names [$]);
    foreach (names[i]) begin
      pulse_reset(random_range(4, 8));
      cycles(random_range(4, 12));
      run_case(names[i]);
    end
  endtask

  task automatic test_edges();
    free_streams();
    run_cases_after_resets('{"one_shot", "full", "one_bin", "out_of_grid", "bin_edge", "clamp", "saturate",
                             "half_words", "round_edges", "self_terms"});
  endtask

  task automatic test_small();
    free_streams();
    run_cases_after_resets('{"pair_isolated", "small_windows", "sort_order", "mixed_sizes", "bin_grid",
                             "fast_issue", "signed_sum", "signed_windows"});
  endtask

  task automatic test_stripe();
    free_streams();
    core_rst_n = 1'b1;
    repeat (400) @(posedge stripe_clk);
    #(drive_ns);
    pulse_reset(9);
    repeat (200) @(posedge stripe_clk);
    pulse_reset(4);
    repeat (200) @(posedge stripe_clk);
    cycles(1);
    if (stripe_checked < 790) report_error($sformatf("only %0d stripe words checked", stripe_checked));
    $display("stripe: %0d words checked", stripe_checked);
  endtask

  // Resets at chosen points of a window of the traffic case: in the load,
  // a few cycles into the sort, in the sweeps and in the drain
  task automatic wait_for_point(input int point, input longint latency);
    int target;
    int first_shot;
    int last_shot;
    if (point == 0) begin
      first_shot = -1;
      last_shot = in_count - 1;
      for (int i = in_count - 1; i >= 0; i--) begin
        if (in_beats[i][127:124] == KIND_SHOT) begin
          first_shot = i;
          if (in_beats[i][64]) last_shot = i;
        end
      end
      target = random_range(first_shot + 1, last_shot);
      while (in_taken < target) cycles(1);
    end else if (point == 1 || point == 2) begin
      while (close_cycle < 0) cycles(1);
      if (point == 1) cycles(random_range(1, 2 * first_window_shots));
      else cycles(random_range(int'(latency / 3), int'(latency / 3) + int'(latency / 2)));
    end else begin
      target = random_range(1, out_count - 1);
      while (out_taken < target) cycles(1);
    end
  endtask

  task automatic test_reset();
    longint latency;
    int length;
    free_streams();
    pulse_reset(8);
    cycles(4);

    // clean traffic run to learn its latency
    run_case(TRAFFIC_CASE);
    latency = first_out_cycle - close_cycle;

    // mid-load and mid-drain, both streams offered
    start_case(TRAFFIC_CASE);
    wait_for_point(0, latency);
    reset_then_run(4, "reset_a");

    start_case(TRAFFIC_CASE);
    wait_for_point(3, latency);
    reset_then_run(5, "reset_a");

    // random starts with random traffic, every point twice
    for (int i = 0; i < 8; i++) begin
      random_streams(25, 5, 60, 3, 80);
      start_case(TRAFFIC_CASE);
      wait_for_point(i % 4, latency);
      length = (i < 4) ? 4 : random_range(4, 12);
      reset_then_run(length, "reset_a");
    end
    free_streams();

    // stalled load, input idle
    start_case(TRAFFIC_CASE);
    wait_for_point(0, latency);
    stop_feed(1'b0);
    cycles(300);
    reset_then_run(4, "reset_b");

    // stalled solver, output held
    ready_mode = READY_HOLD;
    start_case(TRAFFIC_CASE);
    while (close_cycle < 0) cycles(1);
    cycles(int'(latency) + 300);
    if (out_taken != 0) report_error("output beat taken while dose_out_ready was low");
    ready_mode = READY_FREE;
    reset_then_run(4, "reset_b");
  endtask

  // Resets through one window: every eighth cycle of its sort and sweeps,
  // then every cycle around its drain, first with both streams free and
  // then with random stalls on dose_out_ready
  task automatic reset_after_close(input int offset);
    start_case(SWEEP_CASE);
    while (close_cycle < 0) cycles(1);
    if (offset > 0) cycles(offset);
    reset_then_run(4, SWEEP_CASE);
  endtask

  task automatic test_reset_sweep();
    int latency;
    int resets;
    free_streams();
    pulse_reset(8);
    cycles(4);
    run_case(SWEEP_CASE);
    latency = int'(first_out_cycle - close_cycle);
    resets = 0;

    for (int offset = 0; offset < latency - 4; offset += 8) begin
      reset_after_close(offset);
      resets++;
    end

    for (int offset = latency - 4; offset < latency + out_count + 4; offset++) begin
      reset_after_close(offset);
      resets++;
    end

    random_streams(0, 1, 50, 0, 1);
    for (int offset = 0; offset < 2 * out_count + 6; offset++) begin
      start_case(SWEEP_CASE);
      while (out_taken < 1) cycles(1);
      if (offset > 0) cycles(offset);
      reset_then_run(4, SWEEP_CASE);
      resets++;
    end
    $display("%s: %0d resets after its last shot, %0d cycles to its first dosed shot",
             SWEEP_CASE, resets, latency);
  endtask

  initial begin
    #0;
    traffic_state = xorshift(traffic_state ^ 64'(seed));
    stripe_state = xorshift(stripe_state ^ 64'(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns, stripe_clk %0.3f ns", test_name, seed, core_period_ns, stripe_period_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "config": test_config();
      "edges": test_edges();
      "small": test_small();
      "stripe": test_stripe();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
