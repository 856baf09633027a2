// Scan shift testbench for a pds_slice netlist, every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CORE_CHAINS = 8;
  localparam int STRIPE_CHAINS = 2;
  localparam int CHAINS = CORE_CHAINS + STRIPE_CHAINS;
  localparam int DEPTH = 16384;
  localparam int REPORT_LIMIT = 4;
  localparam int SEARCH_SAMPLES = 256;
  localparam int LONGEST_RUN = 48;

  // 100 MHz shift clock
  localparam realtime DRIVE_TO_RISE_NS = 2.0;
  localparam realtime HIGH_NS = 5.0;
  localparam realtime FALL_TO_SAMPLE_NS = 3.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic stripe_clk = 1'b0;
  logic shot_in_valid = 1'b0;
  wire shot_in_ready;
  logic [127:0] shot_in_data = '0;
  wire dose_out_valid;
  logic dose_out_ready = 1'b0;
  wire [127:0] dose_out_data;
  logic [255:0] stripe_in_data = '0;
  wire [255:0] stripe_out_data;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [1:0] stripe_scan_in = '0;
  wire [1:0] stripe_scan_out;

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

  int length [CHAINS];
  logic invert [CHAINS];
  logic driven [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  int cycles [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic level [CHAINS];
  int run_left [CHAINS];
  integer seed = 1;
  int failures = 0;

  function automatic string chain_name(int chain);
    if (chain < CORE_CHAINS) begin
      return $sformatf("scan_in[%0d]", chain);
    end
    return $sformatf("stripe_scan_in[%0d]", chain - CORE_CHAINS);
  endfunction

  function automatic logic port_out(int chain);
    if (chain < CORE_CHAINS) begin
      return scan_out[chain];
    end
    return stripe_scan_out[chain - CORE_CHAINS];
  endfunction

  task automatic drive(int chain, logic value);
    if (chain < CORE_CHAINS) begin
      scan_in[chain] = value;
    end else begin
      stripe_scan_in[chain - CORE_CHAINS] = value;
    end
  endtask

  // Shortest delay and polarity that explain what a failing chain put out
  function automatic string behaviour(int chain);
    int found_delay;
    int found_polarity;
    int last;
    bit match;
    found_delay = 0;
    found_polarity = 0;
    for (int delay = 1; delay < cycles[chain] && found_delay == 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found_delay == 0; polarity++) begin
        last = delay - 1 + SEARCH_SAMPLES;
        if (last > cycles[chain] - 1) begin
          last = cycles[chain] - 1;
        end
        match = 1'b1;
        for (int cycle = delay - 1; cycle <= last && match; cycle++) begin
          if (seen[chain][cycle] !== (driven[chain][cycle - delay + 1] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match && last - delay + 1 >= SEARCH_SAMPLES / 2) begin
          found_delay = delay;
          found_polarity = polarity;
        end
      end
    end
    if (found_delay == 0) begin
      return "matches no shift register";
    end
    if (found_polarity != 0) begin
      return $sformatf("shifts like %0d flops, inverted", found_delay);
    end
    return $sformatf("shifts like %0d flops", found_delay);
  endfunction

  // One clock domain: 2 x longest + 8 cycles, so that every flop is loaded
  // with a known bit and then read out
  task automatic shift(int first, int count, bit stripe);
    int longest;
    int total;
    longest = 0;
    for (int chain = first; chain < first + count; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total = 2 * longest + 8;
    if (total > DEPTH) begin
      $display("error: %0d shift cycles exceed the bench depth of %0d", total, DEPTH);
      failures++;
      total = 0;
    end

    // Runs of 1 to LONGEST_RUN equal bits. Few flops change in a cycle, so
    // the functional logic stays quiet and Icarus runs faster.
    for (int chain = first; chain < first + count; chain++) begin
      level[chain] = $random(seed) & 1;
      run_left[chain] = 0;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = first; chain < first + count; chain++) begin
        if (run_left[chain] == 0) begin
          level[chain] = !level[chain];
          run_left[chain] = 1 + ($unsigned($random(seed)) % LONGEST_RUN);
        end
        run_left[chain]--;
        driven[chain][cycle] = level[chain];
        drive(chain, driven[chain][cycle]);
      end

      #(DRIVE_TO_RISE_NS);
      if (stripe) begin
        stripe_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #(HIGH_NS);
      if (stripe) begin
        stripe_clk = 1'b0;
      end else begin
        core_clk = 1'b0;
      end
      #(FALL_TO_SAMPLE_NS);

      // After edge e the output shows the bit driven at edge e - length + 1
      for (int chain = first; chain < first + count; chain++) begin
        logic observed;
        logic expected;
        observed = port_out(chain);
        seen[chain][cycle] = observed;
        if (cycle >= length[chain] - 1) begin
          expected = driven[chain][cycle - length[chain] + 1] ^ invert[chain];
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknowns[chain]++;
            if (unknowns[chain] <= REPORT_LIMIT) begin
              $display("unknown: %s out is %b at shift cycle %0d", chain_name(chain), observed, cycle);
            end
          end else if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("mismatch: %s out is %b, expected %b at shift cycle %0d",
                       chain_name(chain), observed, expected, cycle);
            end
          end
        end
      end
    end

    for (int chain = first; chain < first + count; chain++) begin
      cycles[chain] = total;
    end
  endtask

  // Chain file from the tracer: "length invert" a line, core chains first
  initial begin
    string path;
    integer file;
    integer fields;
    int polarity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("error: no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("error: cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d\n", length[chain], polarity);
      if (fields != 2 || length[chain] < 1) begin
        $display("error: line %0d of %s is not \"length invert\"", chain + 1, path);
        $finish;
      end
      invert[chain] = polarity[0];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      cycles[chain] = 0;
    end
    $fclose(file);

    // Each domain shifts with the other clock stopped, so that a flop on the
    // wrong clock breaks its chain. The clock-gate latches open first, while
    // both clocks are low.
    #(HIGH_NS);
    shift(0, CORE_CHAINS, 1'b0);
    shift(CORE_CHAINS, STRIPE_CHAINS, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycles[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failures++;
        $display("chain %s: %0d flops, %0d cycles, %0d mismatches, %0d unknown, %s",
                 chain_name(chain), length[chain], cycles[chain], mismatches[chain], unknowns[chain],
                 behaviour(chain));
      end else if (invert[chain]) begin
        $display("chain %s: %0d flops, %0d cycles, %0d bits checked, inverted",
                 chain_name(chain), length[chain], cycles[chain], cycles[chain] - length[chain] + 1);
      end else begin
        $display("chain %s: %0d flops, %0d cycles, %0d bits checked, not inverted",
                 chain_name(chain), length[chain], cycles[chain], cycles[chain] - length[chain] + 1);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
