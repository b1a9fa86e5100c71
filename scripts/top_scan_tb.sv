`timescale 1ns/1ps

module top_scan_tb;

  localparam int CHAINS = 128;
  localparam int MAX_LENGTH = 400;
  localparam int PATTERN = 64;
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN;
  localparam realtime CLK_PERIOD = 10.0;
  // the ring clock runs at another period than clk, so that a chain shifted
  // by the wrong clock loses or repeats bits and fails
  localparam realtime RING_PERIOD = 13.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // kept apart from bank_scan_tb.sv: chains on two clocks, and a failing
  // chain is reported with the length it shifts as
  himachal_fc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lookup_valid   (1'b0),
    .lookup_key     (104'd0),
    .lookup_action  (20'd0),
    .lookup_learn   (1'b0),
    .lookup_tag     (8'd0),
    .lookup_ready   (),
    .result_valid   (),
    .result_hit     (),
    .result_action  (),
    .result_tag     (),
    .result_learn   (),
    .result_error   (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int length [CHAINS];
  bit on_ring [CHAINS];
  int core_cycles;
  int ring_cycles;

  // what each clock's negative edge drove into scan_in and saw on scan_out
  logic [CHAINS-1:0] core_driven [MAX_CYCLES];
  logic [CHAINS-1:0] core_seen [MAX_CYCLES];
  logic [CHAINS-1:0] ring_driven [MAX_CYCLES];
  logic [CHAINS-1:0] ring_seen [MAX_CYCLES];

  function automatic logic [CHAINS-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // bits of the pattern that differ from the input delayed by the given
  // number of cycles, inverted or not
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    int cycles;
    logic expected;
    logic seen;
    count = 0;
    cycles = on_ring[chain] ? ring_cycles : core_cycles;
    if (delay + PATTERN > cycles) begin
      return PATTERN;
    end
    for (int cycle = delay; cycle < delay + PATTERN; cycle++) begin
      expected = (on_ring[chain] ? ring_driven[cycle - delay][chain] : core_driven[cycle - delay][chain]) ^ inverted;
      seen = on_ring[chain] ? ring_seen[cycle][chain] : core_seen[cycle][chain];
      if (seen !== expected) begin
        count++;
      end
    end
    return count;
  endfunction

  // shift on clk
  // each domain drives only its own chains, and leaves the others' inputs as
  // they are
  task automatic shift_core();
    logic [CHAINS-1:0] word;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge clk);
      core_seen[cycle] = scan_out;
      word = random_word();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_ring[chain]) begin
          scan_in[chain] = word[chain];
        end
      end
      core_driven[cycle] = word;
    end
  endtask

  // shift on ring_clk
  task automatic shift_ring();
    logic [CHAINS-1:0] word;
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      @(negedge ring_clk);
      ring_seen[cycle] = scan_out;
      word = random_word();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain]) begin
          scan_in[chain] = word[chain];
        end
      end
      ring_driven[cycle] = word;
    end
  endtask

  // every flop's scan output is QN, so a chain returns its input inverted
  // when its length is odd
  int failures;
  int found_delay;
  bit found_inverted;
  bit expected_inverted;
  string clock_name;
  initial begin
    // chain settings
    core_cycles = 0;
    ring_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $fatal(1, "no +clock%0d given", chain);
      end
      if (clock_name == "ring_clk") begin
        on_ring[chain] = 1'b1;
      end else if (clock_name == "clk") begin
        on_ring[chain] = 1'b0;
      end else begin
        $fatal(1, "chain %0d: unknown clock %s", chain, clock_name);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
      if (on_ring[chain]) begin
        ring_cycles = (length[chain] + PATTERN > ring_cycles) ? length[chain] + PATTERN : ring_cycles;
      end else begin
        core_cycles = (length[chain] + PATTERN > core_cycles) ? length[chain] + PATTERN : core_cycles;
      end
    end

    fork
      shift_core();
      shift_ring();
    join

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_inverted = length[chain][0];
      if (mismatches(chain, length[chain], expected_inverted) == 0) begin
        $display("chain %0d: %0d flops on %s, %s, %0d bits shifted through", chain, length[chain],
                 on_ring[chain] ? "ring_clk" : "clk", expected_inverted ? "inverting" : "not inverting", PATTERN);
        continue;
      end
      failures++;
      found_delay = 0;
      for (int delay = 1; delay <= MAX_LENGTH && found_delay == 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found_delay == 0; inverted++) begin
          if (mismatches(chain, delay, inverted) == 0) begin
            found_delay = delay;
            found_inverted = inverted;
          end
        end
      end
      if (found_delay == 0) begin
        $error("chain %0d: %0d of %0d bits wrong after %0d flops on %s, and no other length fits", chain,
               mismatches(chain, length[chain], expected_inverted), PATTERN, length[chain],
               on_ring[chain] ? "ring_clk" : "clk");
      end else begin
        $error("chain %0d: %0d flops %s expected, the chain shifts as %0d flops %s", chain, length[chain],
               expected_inverted ? "inverting" : "not inverting", found_delay,
               found_inverted ? "inverting" : "not inverting");
      end
    end

    $display("scan shift: %0d clk cycles, %0d ring_clk cycles", core_cycles, ring_cycles);
    if (failures == 0) begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end else begin
      $error("scan shift: %0d chains fail", failures);
    end
    $finish;
  end

endmodule
