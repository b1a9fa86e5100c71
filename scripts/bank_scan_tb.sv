`timescale 1ns/1ps

module bank_scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 400;
  localparam int PATTERN = 96;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // kept apart from top_scan_tb.sv: twelve chains on one clock, with the
  // partition's ports
  hfc_bank dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .req_lookup        (1'b0),
    .req_lookup_bucket (8'd0),
    .req_key           (104'd0),
    .req_op            (3'd0),
    .req_bucket        (8'd0),
    .req_slot          (2'd0),
    .req_entry         (128'd0),
    .req_hit           (1'b0),
    .req_word          (6'd0),
    .rsp_valid         (),
    .rsp_hit           (),
    .rsp_slot          (),
    .rsp_action        (),
    .rsp_error         (),
    .rsp_refused       (),
    .rsp_bucket_valid  (),
    .rsp_bucket        (),
    .rsp_bucket_hits   (),
    .rsp_credit        (),
    .rsp_clearing      (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  logic [CHAINS-1:0] shifted [MAX_LENGTH + PATTERN];
  int longest;
  int checked;
  int failures;

  // every flop of a chain inverts (SDFH has QN only), so a chain of odd
  // length returns its input inverted
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    failures = 0;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          if (scan_out[chain] !== (shifted[cycle - length[chain]][chain] ^ length[chain][0])) begin
            failures++;
            if (failures <= 10) begin
              $error("chain %0d, cycle %0d: scan_out is %b, %b expected", chain, cycle, scan_out[chain],
                     shifted[cycle - length[chain]][chain] ^ length[chain][0]);
            end
          end
        end
      end
      shifted[cycle] = $urandom;
      scan_in = shifted[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], PATTERN);
    end
    if (failures == 0) begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end else begin
      $error("scan shift: %0d bits came out wrong", failures);
    end
    $finish;
  end

endmodule
