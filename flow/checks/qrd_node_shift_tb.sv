`timescale 1ns/1ps

module qrd_node_shift_tb;

  localparam int CHAINS = 17;
  localparam int LONGEST = 16384;
  localparam int TAIL = 512;
  localparam realtime PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.709;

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

  // scan_en settling
  // the flow times paths from scan_en over two core cycles, the hclk flops
  // included, so every rising edge of either clock must come at least that
  // long after scan_en last changed. the bench's own shift period is slower.
  localparam realtime SETTLE = 2 * CORE_PERIOD;
  localparam string CLOCK_NAMES [2] = '{"clk", "hclk"};

  realtime scan_en_changed = 0;
  realtime last_edge [2] = '{-1, -1};
  realtime closest = -1;
  int edges [2] = '{0, 0};
  int capture_edges [2] = '{0, 0};
  int early_edges = 0;

  function automatic void check_settled(int clock, realtime since);
    if (closest < 0 || since < closest) begin
      closest = since;
    end
    assert (since >= SETTLE) else begin
      early_edges++;
      $error("SCAN scan_en changed %.3f ns before the %0s edge at %.3f ns, less than the %.3f ns it needs",
             since, CLOCK_NAMES[clock], $realtime, SETTLE);
    end
  endfunction

  function automatic void clock_edge(int clock);
    edges[clock]++;
    if (scan_en === 1'b0) begin
      capture_edges[clock]++;
    end
    last_edge[clock] = $realtime;
    check_settled(clock, $realtime - scan_en_changed);
  endfunction

  always @(posedge clk) clock_edge(0);
  always @(posedge hclk) clock_edge(1);

  // a change in the time step of an edge can be seen after that edge
  always @(scan_en) begin
    scan_en_changed = $realtime;
    for (int clock = 0; clock < 2; clock++) begin
      if (last_edge[clock] == $realtime) begin
        check_settled(clock, 0);
      end
    end
  end

  int length [CHAINS];
  int inverted [CHAINS];
  int flush;
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // one bit into every chain after each falling edge, after the output of
  // the cycle has been taken. after the flush, scan_en is low for one
  // capture edge and the longest chain is unloaded. scan_en falls at the
  // falling edge, or +scan_en_lead ns before the capture edge.
  initial begin
    int longest;
    int failed;
    realtime scan_en_lead;
    longest = 0;
    scan_en_lead = PERIOD / 2;
    void'($value$plusargs("scan_en_lead=%f", scan_en_lead));
    if (scan_en_lead <= 0 || scan_en_lead > PERIOD / 2) begin
      $fatal(1, "SCAN scan_en_lead must lie in (0, %.3f] ns", PERIOD / 2);
    end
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
    flush = longest + TAIL;
    cycles = flush + 1 + longest;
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
      if (cycle == flush) begin
        if (scan_en_lead < PERIOD / 2) begin
          #(PERIOD / 2 - scan_en_lead);
        end
        scan_en = 1'b0;
      end
      if (cycle == flush + 1) begin
        scan_en = 1'b1;
      end
    end

    failed = check_chains();
    $display("SCAN scan_en: %0d clk and %0d hclk edges checked, %0d and %0d of them in capture, the closest %.3f ns after a change",
             edges[0], edges[1], capture_edges[0], capture_edges[1], closest);
    report_capture();
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    if (early_edges != 0) begin
      $error("SCAN FAIL: %0d clock edges less than %.3f ns after a scan_en change", early_edges, SETTLE);
    end
    if (failed == 0 && early_edges == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // a bit sent in cycle t leaves chain n in cycle t + length, inverted once
  // for each inverting stage
  function automatic int check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int found;
      string note;
      wrong = 0;
      unknown = 0;
      for (int cycle = 0; cycle + length[chain] < flush; cycle++) begin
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
               length[chain], inverted[chain] != 0 ? "inverting" : "not inverting", flush - length[chain],
               wrong, unknown, note);
      if (wrong != 0 || unknown != 0) begin
        failed++;
      end
    end
    return failed;
  endfunction

  // unloaded bits that differ from a plain shift through the capture edge,
  // for information only
  task automatic report_capture();
    int total;
    int changed;
    int unknown;
    total = 0;
    changed = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = flush + 1 - length[chain]; cycle <= flush; cycle++) begin
        logic unloaded;
        unloaded = seen[chain][cycle + length[chain]];
        total++;
        if ($isunknown(unloaded)) begin
          unknown++;
        end else if (unloaded !== (sent[chain][cycle] ^ 1'(inverted[chain]))) begin
          changed++;
        end
      end
    end
    $display("SCAN capture: %0d bits unloaded, %0d changed by the capture edge, %0d unknown", total, changed, unknown);
  endtask

  // the delay that the output does fit, for the report of a broken chain
  function automatic int find_delay(int chain);
    for (int delay = 1; delay + TAIL <= flush; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = 0; cycle + delay < flush && fits; cycle++) begin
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
