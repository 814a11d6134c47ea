  logic [LONGEST-1:0] model [CHAINS];
  logic [LONGEST-1:0] mask [CHAINS];
  int first_known [CHAINS];
  int pattern_seen [CHAINS];
  int errors = 0;

  task automatic report(input string message, input bit always_shown = 1'b0);
    errors++;
    if (errors <= 20 || always_shown) $display("SCAN FAIL %0.0f ns: %s", $realtime, message);
  endtask

  // every flip-flop and scan output against the model
  task automatic compare(input string step);
    for (int c = 0; c < CHAINS; c++) begin
      if (state[c] !== model[c]) begin
        for (int i = 0; i < length[c]; i++) begin
          if (state[c][i] !== model[c][i]) begin
            report($sformatf("%s: chain %0d position %0d holds %b, expected %b", step, c, i,
                             state[c][i], model[c][i]));
            break;
          end
        end
      end
      if (scan_out[c] !== model[c][length[c]-1])
        report($sformatf("%s: scan_out[%0d] is %b, expected %b", step, c, scan_out[c],
                         model[c][length[c]-1]));
    end
  endtask

  task automatic shift(input int bit_index);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][bit_index];
    @(posedge clk_core);
    for (int c = 0; c < CHAINS; c++) model[c] = ((model[c] << 1) | scan_in[c]) & mask[c];
    @(negedge clk_core);
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 40);
    $display("SCAN FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  initial begin
    int known;
    int changed;
    logic [LONGEST-1:0] loaded [CHAINS];

    #1;
    for (int c = 0; c < CHAINS; c++) begin
      mask[c] = {LONGEST{1'b1}} >> (LONGEST - length[c]);
      model[c] = {LONGEST{1'bx}} & mask[c];
      first_known[c] = -1;
      pattern_seen[c] = 0;
    end
    compare("start");

    // load: the pattern leaves each chain after exactly its length
    for (int t = 0; t < STREAM_BITS; t++) begin
      shift(t);
      compare($sformatf("shift %0d", t + 1));
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && scan_out[c] !== 1'bx) first_known[c] = t + 1;
        if (t + 1 >= length[c] && t + 1 - length[c] < PATTERN_BITS
            && scan_out[c] === stream[c][t + 1 - length[c]])
          pattern_seen[c]++;
      end
    end
    for (int c = 0; c < CHAINS; c++) loaded[c] = state[c];

    // capture: one clock with scan_en low, then the captured state is unloaded
    scan_en = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    scan_en = 1'b1;
    known = 0;
    changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = state[c];
      for (int i = 0; i < length[c]; i++) begin
        if (!$isunknown(state[c][i])) known++;
        if (state[c][i] !== loaded[c][i]) changed++;
      end
    end
    compare("capture");
    for (int t = 0; t < LONGEST; t++) begin
      shift(t);
      compare($sformatf("unload %0d", t + 1));
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %2d: %4d flip-flops, scan_out known after %4d shifts, %0d of %0d pattern bits",
               c, length[c], first_known[c], pattern_seen[c], PATTERN_BITS);
    $display("capture: %0d flip-flops known, %0d changed", known, changed);
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] != length[c])
        report($sformatf("scan_out[%0d] known after %0d shifts, chain length %0d", c,
                         first_known[c], length[c]), 1'b1);
      if (pattern_seen[c] != PATTERN_BITS)
        report($sformatf("scan_out[%0d] gave %0d of %0d pattern bits", c, pattern_seen[c],
                         PATTERN_BITS), 1'b1);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL %0d errors", errors);
    $fatal(1, "scan shift failed");
  end
