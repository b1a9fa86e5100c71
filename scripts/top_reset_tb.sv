`timescale 1ns/1ps

module top_reset_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 4.0;
  localparam int IDLE_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_RELEASE_EDGES = 5;
  localparam int RUN_CYCLES = 320;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        lookup_ready;
  logic        result_valid;
  logic        result_hit;
  logic [19:0] result_action;
  logic [7:0]  result_tag;
  logic        result_learn;
  logic        result_error;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // kept apart from bank_reset_tb.sv: two clock domains, each reset
  // asserted between edges and checked after its release
  himachal_fc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (1'b0),
    .lookup_key     (104'd0),
    .lookup_action  (20'd0),
    .lookup_learn   (1'b0),
    .lookup_tag     (8'd0),
    .lookup_ready   (lookup_ready),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_action  (result_action),
    .result_tag     (result_tag),
    .result_learn   (result_learn),
    .result_error   (result_error),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (128'd0),
    .scan_out       ()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  logic [4:0] core_control;
  logic [16:0] ring_control;
  assign core_control = {lookup_ready, result_valid, result_hit, result_learn, result_error};
  assign ring_control = {ring_out_valid, ring_out_data};

  int core_unknown;
  int ring_unknown;
  int ready_cycle;
  int ring_known_cycle;
  bit data_known;

  // core domain
  // rst_n falls between edges, since its assertion is asynchronous, and
  // lookup_ready must be low from the first edge after it on
  task automatic core_reset();
    repeat (IDLE_CYCLES) @(negedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (lookup_ready !== 1'b0) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $error("reset cycle %0d: lookup_ready is %b in reset", cycle, lookup_ready);
        end
      end
    end
    rst_n = 1'b1;
    ready_cycle = -1;
    data_known = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(core_control)) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $error("cycle %0d after reset: lookup_ready result_valid hit learn error are %b", cycle, core_control);
        end
      end
      if ($isunknown({result_action, result_tag})) begin
        data_known = 1'b0;
      end
      if (ready_cycle < 0 && lookup_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  endtask

  // ring domain
  // the station leaves reset at the fifth ring_clk edge after ring_rst_n
  // rises, and its outputs are held known from then on
  task automatic ring_reset();
    repeat (IDLE_CYCLES) @(negedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_known_cycle = -1;
    for (int cycle = 0; cycle < RUN_CYCLES * CLK_PERIOD / RING_PERIOD; cycle++) begin
      @(negedge ring_clk);
      if (!$isunknown(ring_control) && ring_known_cycle < 0) begin
        ring_known_cycle = cycle;
      end
      if (cycle >= RING_RELEASE_EDGES && $isunknown(ring_control)) begin
        ring_unknown++;
        if (ring_unknown <= 10) begin
          $error("ring cycle %0d after reset: ring_out_valid and ring_out_data are %b", cycle, ring_control);
        end
      end
      if (cycle >= RING_RELEASE_EDGES && ring_out_valid === 1'b1) begin
        ring_unknown++;
        $error("ring cycle %0d after reset: ring_out_valid is high with nothing on the ring", cycle);
      end
    end
  endtask

  initial begin
    core_unknown = 0;
    ring_unknown = 0;
    fork
      core_reset();
      ring_reset();
    join

    if (ready_cycle < 0) begin
      $error("reset: lookup_ready stays low for %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("reset: lookup_ready rises %0d cycles after rst_n rises", ready_cycle + 1);
    end
    if (ring_known_cycle >= 0) begin
      $display("reset: ring outputs known from ring cycle %0d after ring_rst_n rises", ring_known_cycle + 1);
    end
    $display("reset: result_action and result_tag %s", data_known ? "known after reset" : "unknown in some cycles");
    if (core_unknown == 0 && ring_unknown == 0 && ready_cycle >= 0) begin
      $display("reset: every control output is known after reset");
    end else begin
      $error("reset: %0d core and %0d ring samples unknown or wrong", core_unknown, ring_unknown);
    end
    $finish;
  end

endmodule
