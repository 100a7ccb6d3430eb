`timescale 1ns/1ps

module qrd_node_shift_tb;

  localparam int CHAINS = 17;
  localparam int LONGEST = 16384;
  localparam int TAIL = 512;
  localparam realtime PERIOD = 10.0;

  logic              clk;
  logic              hclk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs rest at 0 and both resets stay asserted. scan_en
  // selects SI in every flop and opens every clock gate.
  qrd_node dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .chain_in_valid (1'b0),
    .chain_in_data  (128'd0),
    .chain_in_index (11'd0),
    .chain_in_last  (1'b0),
    .chain_in_ready (),
    .chain_out_valid(),
    .chain_out_data (),
    .chain_out_index(),
    .chain_out_last (),
    .chain_out_ready(1'b0),
    .est_valid      (1'b0),
    .est_data       (256'd0),
    .est_ready      (),
    .hclk           (hclk),
    .hresetn        (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the tester shifts both clock domains with one waveform
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  assign hclk = clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // one bit into every chain after each falling edge, after the output of
  // the cycle has been taken
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      inverted[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "SCAN no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // a bit sent in cycle t leaves chain n in cycle t + length, inverted once
  // for each inverting stage
  task automatic check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int found;
      string note;
      wrong = 0;
      unknown = 0;
      for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle] ^ 1'(inverted[chain]);
        if ($isunknown(seen[chain][cycle + length[chain]])) begin
          unknown++;
        end else if (seen[chain][cycle + length[chain]] !== expected) begin
          wrong++;
        end
      end
      found = find_delay(chain);
      if (found == length[chain]) begin
        note = "";
      end else if (found < 0) begin
        note = ", the output fits no delay";
      end else begin
        note = $sformatf(", the output fits a delay of %0d", found);
      end
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown%0s", chain,
               length[chain], inverted[chain] != 0 ? "inverting" : "not inverting", cycles - length[chain],
               wrong, unknown, note);
      if (wrong != 0 || unknown != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
  endtask

  // the delay that the output does fit, for the report of a broken chain
  function automatic int find_delay(int chain);
    for (int delay = 1; delay + TAIL <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = 0; cycle + delay < cycles && fits; cycle++) begin
          if (seen[chain][cycle + delay] !== (sent[chain][cycle] ^ 1'(polarity))) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return delay;
        end
      end
    end
    return -1;
  endfunction

endmodule
