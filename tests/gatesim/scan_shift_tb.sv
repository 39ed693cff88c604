// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int MAX_CYCLES = 8192;
  localparam int WALK_BITS = 48;
  localparam real SHIFT_PERIOD = 10.0;

  logic       core_clk = 1'b0;
  logic       fabric_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  wire         s_slope_tready;
  wire [255:0] m_layer_tdata;
  wire         m_layer_tvalid;
  wire         m_layer_tlast;
  wire         m_layer_tuser;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  // Shift mode with both resets released
  malabo_ftr dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .s_slope_tdata(256'd0),
    .s_slope_tvalid(1'b0),
    .s_slope_tready(s_slope_tready),
    .s_slope_tlast(1'b0),
    .s_slope_tuser(1'b0),
    .m_layer_tdata(m_layer_tdata),
    .m_layer_tvalid(m_layer_tvalid),
    .m_layer_tready(1'b0),
    .m_layer_tlast(m_layer_tlast),
    .m_layer_tuser(m_layer_tuser),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stitched chains from the scan report
  int  stitched_length [CHAINS];
  bit  stitched_inverted [CHAINS];
  int  pattern_bits;
  int  shift_cycles;

  // Patterns in and values out, one row per chain
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    string report;
    string line;
    string clock_name;
    string shift_clock;
    string inversion;
    int    file;
    int    chain;
    int    length;
    int    longest;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", report)) begin
      $display("FAIL no scan report given (+chains=FILE)");
      $finish;
    end
    file = $fopen(report, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", report);
      $finish;
    end

    // Read one line per chain after the heading
    if ($fgets(line, file) == 0) begin
      $display("FAIL %0s is empty", report);
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      seen[index] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d %s", chain, clock_name, length, inversion) != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || length < 1 || !(inversion == "true" || inversion == "inverted")) begin
        $display("FAIL unreadable chain line in %0s: %0s", report, line);
        $finish;
      end
      shift_clock = "core_clk";
      if (chain == FABRIC_CHAIN) begin
        shift_clock = "fabric_clk";
      end
      if (clock_name != shift_clock) begin
        $display("FAIL chain %0d is on %0s in %0s, but the testbench shifts it on %0s", chain, clock_name, report,
                 shift_clock);
        $finish;
      end
      stitched_length[chain] = length;
      stitched_inverted[chain] = inversion == "inverted";
      seen[chain] = 1;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!seen[index]) begin
        $display("FAIL %0s has no line for chain %0d", report, index);
        $finish;
      end
    end

    // Size the run to find chains of up to twice the longest stitched one
    pattern_bits = WALK_BITS + longest + 64;
    shift_cycles = pattern_bits + 2 * longest;
    if (shift_cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops need more than %0d shift cycles", longest, MAX_CYCLES);
      $finish;
    end
    build_patterns();
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d: %0d flops stitched, %0s, on %0s", index, stitched_length[index],
               stitched_inverted[index] ? "inverted" : "true", index == FABRIC_CHAIN ? "fabric_clk" : "core_clk");
    end
    $display("shifting %0d pattern bits into every chain over %0d cycles", pattern_bits, shift_cycles);
  end

  // Walk a one through zeros and a zero through ones, then run a 23-bit PRBS
  // seeded differently for each chain, so that crossed chains do not match.
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [22:0] state;
      state = 23'h5a5a5 + 23'(chain * 23'h13579);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (cycle < WALK_BITS / 2) begin
          pattern[chain][cycle] = cycle == 8 + chain;
        end else if (cycle < WALK_BITS) begin
          pattern[chain][cycle] = cycle != WALK_BITS / 2 + 8 + chain;
        end else if (cycle < pattern_bits) begin
          pattern[chain][cycle] = state[22];
          state = {state[21:0], state[22] ^ state[17]};
        end else begin
          pattern[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // Clocks at the shift rate, the fabric clock offset by a third of a period
  initial begin
    #(SHIFT_PERIOD);
    forever begin
      #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    #(SHIFT_PERIOD + SHIFT_PERIOD / 3);
    forever begin
      #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
  end

  // Sample each output and drive each input on the falling edge of its clock
  int core_cycle = 0;
  int fabric_cycle = 0;

  always @(negedge core_clk) begin
    if (core_cycle < shift_cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) begin
          observed[chain][core_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][core_cycle];
        end
      end
      core_cycle = core_cycle + 1;
      if (core_cycle % 1000 == 0) begin
        $display("core_clk: %0d of %0d shift cycles", core_cycle, shift_cycles);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_cycle < shift_cycles) begin
      observed[FABRIC_CHAIN][fabric_cycle] = scan_out[FABRIC_CHAIN];
      scan_in[FABRIC_CHAIN] = pattern[FABRIC_CHAIN][fabric_cycle];
      fabric_cycle = fabric_cycle + 1;
      if (fabric_cycle % 1000 == 0) begin
        $display("fabric_clk: %0d of %0d shift cycles", fabric_cycle, shift_cycles);
      end
    end
  end

  // Count the cycles at which a chain's output differs from its input delayed
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int cycle = delay; cycle < delay + pattern_bits; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the one delay and polarity at which the whole pattern comes back
  task automatic measure(input int chain, output int delay, output bit inverted);
    delay = 0;
    inverted = 0;
    for (int candidate = 1; candidate + pattern_bits <= shift_cycles && delay == 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
        int cycle;
        cycle = candidate;
        while (cycle < candidate + pattern_bits && observed[chain][cycle] === (pattern[chain][cycle - candidate] ^ polarity[0])) begin
          cycle++;
        end
        if (cycle == candidate + pattern_bits) begin
          delay = candidate;
          inverted = polarity[0];
        end
      end
    end
  endtask

  // Judge every chain once both clocks have shifted the whole pattern
  initial begin
    int failures;
    int unknown;
    int delay;
    bit inverted;

    wait (shift_cycles > 0 && core_cycle == shift_cycles && fabric_cycle == shift_cycles);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      for (int cycle = stitched_length[chain]; cycle < shift_cycles; cycle++) begin
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
          unknown++;
        end
      end
      measure(chain, delay, inverted);
      if (delay == stitched_length[chain] && inverted == stitched_inverted[chain] && unknown == 0) begin
        $display("PASS chain %0d: pattern back after %0d cycles, %0s, as stitched", chain, delay,
                 inverted ? "inverted" : "true");
      end else if (delay == 0) begin
        failures++;
        $display("FAIL chain %0d: pattern not returned at any length up to %0d (stitched %0d, %0d of %0d bits differ at that length, %0d unknown)",
                 chain, shift_cycles - pattern_bits, stitched_length[chain],
                 mismatches(chain, stitched_length[chain], stitched_inverted[chain]), pattern_bits, unknown);
      end else begin
        failures++;
        $display("FAIL chain %0d: pattern back after %0d cycles, %0s, but stitched %0d, %0s (%0d unknown)", chain, delay,
                 inverted ? "inverted" : "true", stitched_length[chain], stitched_inverted[chain] ? "inverted" : "true", unknown);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
