// MALABO-FTR top-level testbench
module malabo_ftr_tb;

  // register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SCALE = 16'h0008;
  localparam logic [15:0] RECON_SHIFT = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h0010;
  localparam logic [15:0] ERROR_COUNT = 16'h0014;
  localparam logic [15:0] LATENCY_LAST = 16'h0018;
  localparam logic [15:0] CONFIG = 16'h001C;
  localparam int COEFFICIENTS = 6144;
  localparam int RESET_NS = 40;
  localparam int SWEEP_TARGET = 2048 + 256 * 5 + 'h5A;

  // clocks and resets
  real core_period = 1.0;
  real fabric_period = 2.5;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;

  // slope stream
  logic [255:0] s_slope_tdata = '0;
  logic s_slope_tvalid = 0;
  logic s_slope_tready;
  logic s_slope_tlast = 0;
  logic s_slope_tuser = 0;

  // layer stream
  logic [255:0] m_layer_tdata;
  logic m_layer_tvalid;
  logic m_layer_tready = 0;
  logic m_layer_tlast;
  logic m_layer_tuser;

  // AHB-Lite
  logic hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // test inputs
  logic test_mode = 0;
  logic [7:0] scan_out;

  malabo_ftr dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .fabric_clk(fabric_clk),
      .fabric_rst_n(fabric_rst_n),
      .s_slope_tdata(s_slope_tdata),
      .s_slope_tvalid(s_slope_tvalid),
      .s_slope_tready(s_slope_tready),
      .s_slope_tlast(s_slope_tlast),
      .s_slope_tuser(s_slope_tuser),
      .m_layer_tdata(m_layer_tdata),
      .m_layer_tvalid(m_layer_tvalid),
      .m_layer_tready(m_layer_tready),
      .m_layer_tlast(m_layer_tlast),
      .m_layer_tuser(m_layer_tuser),
      .hsel(hsel),
      .haddr(haddr),
      .htrans(htrans),
      .hwrite(hwrite),
      .hsize(hsize),
      .hwdata(hwdata),
      .hready(hready),
      .hreadyout(hreadyout),
      .hresp(hresp),
      .hrdata(hrdata),
      .scan_en(1'b0),
      .test_mode(test_mode),
      .scan_in(8'h00),
      .scan_out(scan_out)
  );

  // run options
  longint core_cycle = 0;
  string test_name = "";
  int seed = 1;
  int lanes = 0;
  int failures = 0;
  int max_failures = 1;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL [%0t ps, core cycle %0d] %s", $time, core_cycle, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
      $finish;
    end
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic void note(input string message);
    $display("[%9.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.35);
    forever #(fabric_period / 2.0) fabric_clk = !fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ------------------------------------------------------------------
  // test cases from the reference model
  // ------------------------------------------------------------------

  string case_name = "";
  int case_frames = 0;
  logic [255:0] case_slopes[$];
  logic [255:0] case_layers[$];
  logic [31:0] case_coefficients[$];
  logic [15:0] case_scale[$];
  logic [4:0] case_shift[$];
  bit case_saturated[$];
  logic [63:0] case_updates[$];

  function automatic int read_hex(input string path, ref logic [255:0] values[$], input bit optional);
    int fd;
    string line;
    logic [255:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (!optional) fail($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(fd);
    return values.size();
  endfunction

  function automatic void load_case(input string name);
    logic [255:0] values[$];
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    void'(read_hex({folder, "frames.hex"}, values, 0));
    if (values.size() != 1) fail({folder, "frames.hex does not hold one count"});
    case_frames = int'(values[0]);
    if (case_frames < 1 || case_frames > 16) fail($sformatf("%s: %0d frames", name, case_frames));

    void'(read_hex({folder, "slopes.hex"}, case_slopes, 0));
    if (case_slopes.size() != 128 * case_frames) fail($sformatf("%s: %0d slope beats", name, case_slopes.size()));

    void'(read_hex({folder, "layers.hex"}, case_layers, 0));
    if (case_layers.size() != 48 * case_frames) fail($sformatf("%s: %0d layer beats", name, case_layers.size()));

    void'(read_hex({folder, "coefficients.hex"}, values, 0));
    if (values.size() != COEFFICIENTS) fail($sformatf("%s: %0d coefficients", name, values.size()));
    case_coefficients.delete();
    foreach (values[i]) case_coefficients.push_back(values[i][31:0]);

    void'(read_hex({folder, "settings.hex"}, values, 0));
    if (values.size() != 2 * case_frames) fail($sformatf("%s: %0d settings", name, values.size()));
    case_scale.delete();
    case_shift.delete();
    for (int f = 0; f < case_frames; f++) begin
      case_scale.push_back(values[2*f][15:0]);
      case_shift.push_back(values[2*f+1][4:0]);
    end

    void'(read_hex({folder, "saturated.hex"}, values, 0));
    if (values.size() != case_frames) fail($sformatf("%s: %0d saturation flags", name, values.size()));
    case_saturated.delete();
    foreach (values[i]) case_saturated.push_back(values[i][0]);

    case_updates.delete();
    if (read_hex({folder, "updates.hex"}, values, 1) >= 0) begin
      foreach (values[i]) begin
        if (values[i][63:0] == 64'hFFFF_FFFF_FFFF_FFFF) break;
        case_updates.push_back(values[i][63:0]);
      end
    end
    note($sformatf("case %s: %0d frames, %0d coefficient updates", name, case_frames, case_updates.size()));
  endfunction

  // ------------------------------------------------------------------
  // slope stream driver
  // ------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    bit first;
    bit last;
    int tag;
    int beat;
    bit closes_frame;
  } slope_beat_t;

  typedef struct {
    int tag;
    int frame;
    string name;
  } frame_record_t;

  frame_record_t expected_frames[$];

  slope_beat_t slope_queue[$];
  slope_beat_t slope_current;
  bit slope_taken = 0;
  bit slope_flush = 0;
  bit slope_manual = 0;
  int slope_gap = 0;
  int slope_gap_percent = 0;
  int slope_accepted = 0;
  int slope_last_tag = -1;
  int slope_last_beat = -1;
  longint slope_end_cycles[$];

  always @(posedge core_clk) begin
    if (s_slope_tvalid && s_slope_tready) begin
      slope_taken = 1;
      slope_accepted++;
      slope_last_tag = slope_current.tag;
      slope_last_beat = slope_current.beat;
      if (slope_current.closes_frame) slope_end_cycles.push_back(core_cycle);

      // Take at most two beats of a frame that waits for the one before it.
      if (slope_current.beat >= 2 && expected_frames.size() > 1 && expected_frames[0].tag != slope_current.tag)
        foreach (expected_frames[i])
          if (expected_frames[i].tag == slope_current.tag)
            fail($sformatf("beat %0d of %s accepted before %s finished", slope_current.beat,
                           expected_frames[i].name, expected_frames[0].name));
    end
  end

  always @(negedge core_clk) begin
    if (slope_flush) begin
      slope_queue.delete();
      slope_flush = 0;
      slope_taken = 0;
      slope_gap = 0;
      if (!slope_manual) s_slope_tvalid = 0;
    end
    if (!slope_manual && (!s_slope_tvalid || slope_taken)) begin
      slope_taken = 0;
      if (slope_gap > 0) begin
        slope_gap--;
        s_slope_tvalid = 0;
      end else if (slope_queue.size() > 0) begin
        slope_current = slope_queue.pop_front();
        s_slope_tdata = slope_current.data;
        s_slope_tuser = slope_current.first;
        s_slope_tlast = slope_current.last;
        s_slope_tvalid = 1;
        if (slope_gap_percent > 0 && $urandom_range(99) < slope_gap_percent) slope_gap = $urandom_range(1, 7);
      end else begin
        s_slope_tvalid = 0;
        s_slope_tdata = {8{$urandom}};
        s_slope_tuser = 1'($urandom_range(1));
        s_slope_tlast = 1'($urandom_range(1));
      end
    end
  end

  int frame_tag = 0;

  function automatic void push_beat(input int frame, input int beat, input bit first, input bit last,
                                    input int tag, input bit closes_frame);
    slope_beat_t entry;
    entry.data = case_slopes[128*frame+beat];
    entry.first = first;
    entry.last = last;
    entry.tag = tag;
    entry.beat = beat;
    entry.closes_frame = closes_frame;
    slope_queue.push_back(entry);
  endfunction

  // ------------------------------------------------------------------
  // layer stream scoreboard
  // ------------------------------------------------------------------

  logic [255:0] expected_beats[$];
  int layer_beat = 0;
  int layer_beats_checked = 0;
  int frames_completed = 0;
  longint last_latency = -1;
  longint worst_latency = 0;
  bit worst_latency_valid = 0;
  bit layer_stall_in_frame = 0;
  bit layer_hold = 0;
  int layer_stall_percent = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  logic [257:0] layer_previous;
  bit layer_previous_held = 0;
  bit saturated_model = 0;
  int frame_count_model = 0;
  int error_count_model = 0;

  // Queue one good frame and the 48 layer beats it must produce.
  function automatic int queue_frame(input int frame);
    frame_record_t record;
    int tag = frame_tag++;
    for (int beat = 0; beat < 128; beat++) push_beat(frame, beat, beat == 0, beat == 127, tag, beat == 127);
    record.tag = tag;
    record.frame = frame;
    record.name = $sformatf("%s frame %0d", case_name, frame);
    expected_frames.push_back(record);
    for (int beat = 0; beat < 48; beat++) expected_beats.push_back(case_layers[48*frame+beat]);
    return tag;
  endfunction

  // Hold the layer stream until the power-up reset has acted, because flops start in any state.
  bit powered_up = 0;

  always @(negedge core_clk) begin
    if (layer_hold || !powered_up) m_layer_tready = 0;
    else if (layer_stall_percent > 0) m_layer_tready = $urandom_range(99) >= layer_stall_percent;
    else m_layer_tready = 1;
  end

  always @(posedge core_clk) begin
    bit quiet;
    if (!core_rst_n) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1 && core_low_edges < 3) fail("bench: core reset pulse shorter than three edges");
    end

    // check the reset window, which test_mode shortens to the pin's own edges
    if (test_mode) quiet = (!core_rst_n && core_low_edges >= 2) || (core_rst_n && core_high_edges <= 1);
    else quiet = (!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 5);
    if (quiet && m_layer_tvalid)
      fail($sformatf("m_layer_tvalid high while the core is in reset (%0d, %0d)", core_low_edges, core_high_edges));
    if (quiet && s_slope_tready) fail("s_slope_tready high while the core is in reset");

    // check AXI-Stream hold rule
    if (powered_up && layer_previous_held && !quiet) begin
      if (!m_layer_tvalid) fail("m_layer_tvalid fell before the beat was accepted");
      else if ({m_layer_tuser, m_layer_tlast, m_layer_tdata} != layer_previous)
        fail("layer beat changed while m_layer_tvalid was high and m_layer_tready low");
    end
    layer_previous_held = m_layer_tvalid && !m_layer_tready;
    layer_previous = {m_layer_tuser, m_layer_tlast, m_layer_tdata};
    if (m_layer_tvalid && !m_layer_tready) layer_stall_in_frame = 1;

    // compare accepted beats
    if (powered_up && m_layer_tvalid && m_layer_tready) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("layer beat with no frame expected (tuser %0d, tlast %0d)", m_layer_tuser, m_layer_tlast));
      end else begin
        logic [255:0] expected;
        frame_record_t record;
        expected = expected_beats.pop_front();
        record = expected_frames[0];
        if (m_layer_tdata !== expected) begin
          for (int c = 0; c < 16; c++)
            if (m_layer_tdata[16*c+:16] !== expected[16*c+:16]) begin
              fail($sformatf("%s layer beat %0d point %0d: got %0d, expected %0d", record.name, layer_beat, c,
                             $signed(m_layer_tdata[16*c+:16]), $signed(expected[16*c+:16])));
              break;
            end
        end
        if (m_layer_tuser !== (layer_beat == 0))
          fail($sformatf("%s layer beat %0d: m_layer_tuser %0d", record.name, layer_beat, m_layer_tuser));
        if (m_layer_tlast !== (layer_beat == 47))
          fail($sformatf("%s layer beat %0d: m_layer_tlast %0d", record.name, layer_beat, m_layer_tlast));
        layer_beats_checked++;
        if (layer_beat == 47) begin
          layer_beat = 0;
          void'(expected_frames.pop_front());
          frames_completed++;
          frame_count_model++;
          if (record.frame < case_saturated.size()) saturated_model |= case_saturated[record.frame];
          if (slope_end_cycles.size() == 0) begin
            fail($sformatf("%s finished before its last slope beat was accepted", record.name));
          end else begin
            last_latency = core_cycle - slope_end_cycles.pop_front();
            if (!layer_stall_in_frame) begin
              if (lanes > 0 && last_latency * lanes > 20000)
                fail($sformatf("%s latency %0d cycles is over 5000 * 4 / %0d", record.name, last_latency, lanes));
              if (last_latency > worst_latency) worst_latency = last_latency;
              worst_latency_valid = 1;
            end
          end
          if (layer_stall_in_frame) note($sformatf("%s passed, %0d cycles with layer stalls", record.name, last_latency));
          else note($sformatf("%s passed, latency %0d cycles", record.name, last_latency));
        end else begin
          layer_beat++;
        end
      end
    end

    // drop everything in flight once the reset acts
    if (!core_rst_n && core_low_edges == 3) begin
      expected_frames.delete();
      expected_beats.delete();
      slope_end_cycles.delete();
      layer_beat = 0;
      slope_flush = 1;
      saturated_model = 0;
      frame_count_model = 0;
      error_count_model = 0;
      last_latency = -1;
    end
  end

  // Clear the stall flag when a frame's last slope beat is accepted.
  always @(posedge core_clk) if (s_slope_tvalid && s_slope_tready && slope_current.closes_frame) layer_stall_in_frame = 0;

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  typedef enum {EXPECT_NONE, EXPECT_OKAY, EXPECT_DATA, EXPECT_ERROR} expect_t;

  typedef struct {
    int id;
    bit select;
    logic [1:0] trans;
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int other_waits;
    expect_t outcome;
    logic [31:0] expected;
    string what;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int ahb_issued = 0;
  int ahb_retired = 0;
  bit ahb_error[int];
  logic [31:0] ahb_read_data[int];
  realtime ahb_end_time[int];
  bit ahb_pause = 0;
  bit fabric_release_request = 0;

  bit address_valid = 0;
  ahb_request_t address_request;
  bit data_valid = 0;
  ahb_request_t data_request;
  int data_cycles = 0;
  int other_waits_left = 0;
  logic other_ready = 1;
  logic sampled_hready = 1;
  logic sampled_hresp = 0;
  logic [31:0] sampled_hrdata = '0;

  assign hready = (data_valid && !data_request.select) ? other_ready : hreadyout;

  always @(posedge fabric_clk) begin
    sampled_hready <= hready;
    sampled_hresp <= hresp;
    sampled_hrdata <= hrdata;
  end

  // Retire a transfer and check it against what its request expects.
  function automatic void ahb_retire(input ahb_request_t request, input bit error, input logic [31:0] data);
    string access = $sformatf("%s of 0x%04h", pick(request.write, "write", "read"), request.address);
    ahb_retired = request.id + 1;
    case (request.outcome)
      EXPECT_NONE: begin
        ahb_error[request.id] = error;
        ahb_read_data[request.id] = data;
        ahb_end_time[request.id] = $realtime - fabric_period / 2.0;
      end
      EXPECT_OKAY: if (error) fail($sformatf("%s: %s ended with ERROR", request.what, access));
      EXPECT_DATA:
        if (error) fail($sformatf("%s: %s ended with ERROR", request.what, access));
        else if (data !== request.expected)
          fail($sformatf("%s reads 0x%08h, expected 0x%08h", request.what, data, request.expected));
      EXPECT_ERROR:
        if (!error) fail($sformatf("%s: %s with hsize %0d ended with OKAY", request.what, access, request.size));
    endcase
  endfunction

  always @(negedge fabric_clk) begin
    // retire the data phase
    if (sampled_hready) begin
      if (data_valid) ahb_retire(data_request, data_request.select && sampled_hresp, sampled_hrdata);
      if (address_valid && !address_request.trans[1]) ahb_retire(address_request, 0, '0);
      data_valid = address_valid && address_request.trans[1];
      data_request = address_request;
      address_valid = 0;
      other_waits_left = data_request.other_waits;
      data_cycles = 0;
    end else if (++data_cycles > 2000) begin
      fail($sformatf("AHB transfer to 0x%04h held for 2000 cycles", data_request.address));
    end

    // release the fabric reset in step with an address phase
    if (fabric_release_request) begin
      fabric_rst_n = 1;
      fabric_release_request = 0;
    end

    // present the next address phase
    if (!address_valid && !ahb_pause && ahb_queue.size() > 0) begin
      address_request = ahb_queue.pop_front();
      address_valid = 1;
    end
    if (address_valid) begin
      hsel = address_request.select;
      haddr = address_request.address;
      htrans = address_request.trans;
      hwrite = address_request.write;
      hsize = address_request.size;
    end else begin
      hsel = 1'($urandom_range(1));
      haddr = 16'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom_range(1));
      hsize = 3'($urandom);
    end
    hwdata = (data_valid && data_request.write) ? data_request.data : $urandom;

    // answer for another slave
    other_ready = 1;
    if (data_valid && !data_request.select) begin
      other_ready = other_waits_left == 0;
      if (other_waits_left > 0) other_waits_left--;
    end
  end

  function automatic ahb_request_t make_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                                               input expect_t outcome, input logic [31:0] expected,
                                               input string what, input logic [2:0] size, input bit select,
                                               input logic [1:0] trans, input int other_waits);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.other_waits = other_waits;
    request.outcome = outcome;
    request.expected = expected;
    request.what = what;
    return request;
  endfunction

  function automatic int ahb_submit(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input expect_t outcome, input logic [31:0] expected = '0, input string what = "",
                                    input logic [2:0] size = 3'd2, input bit select = 1,
                                    input logic [1:0] trans = 2'b10, input int other_waits = 0);
    ahb_queue.push_back(make_request(write, address, data, outcome, expected, what, size, select, trans, other_waits));
    ahb_queue[$].id = ahb_issued;
    return ahb_issued++;
  endfunction

  // Transfers retire in order, so waiting for one waits for all before it.
  task automatic ahb_sync();
    wait (ahb_retired == ahb_issued);
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int id = ahb_submit(write, address, data, EXPECT_NONE);
    wait (ahb_retired > id);
    read_data = ahb_read_data[id];
    error = ahb_error[id];
    ahb_forget(id);
  endtask

  function automatic void ahb_forget(input int id);
    ahb_error.delete(id);
    ahb_read_data.delete(id);
    ahb_end_time.delete(id);
  endfunction

  function automatic void reg_write(input logic [15:0] address, input logic [31:0] data, input string what = "");
    void'(ahb_submit(1, address, data, EXPECT_OKAY, '0, what));
  endfunction

  function automatic void reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    void'(ahb_submit(0, address, '0, EXPECT_DATA, expected, what));
  endfunction

  function automatic void expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                                       input string what);
    void'(ahb_submit(write, address, 32'hFFFF_FFFF, EXPECT_ERROR, '0, what, size));
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, '0, data, error);
    if (error) fail($sformatf("read of 0x%04h ended with ERROR", address));
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite protocol monitor
  // ------------------------------------------------------------------

  bit monitor_on = 0;
  bit monitor_phase = 0;
  bit monitor_error_first = 0;
  int monitor_waits = 0;
  int monitor_taken = 0;
  realtime monitor_taken_time = 0;
  bit master_held = 0;
  logic [22:0] master_previous;

  always @(posedge fabric_clk) begin
    bit phase_next;
    phase_next = monitor_phase;
    if (monitor_on) begin
      // check the slave response
      if (monitor_phase) begin
        if (!hreadyout) begin
          if (hresp && monitor_error_first) fail("AHB: hresp high with hreadyout low for two cycles");
          if (!hresp && monitor_error_first) fail("AHB: ERROR response not completed in its second cycle");
          monitor_error_first = hresp;
          monitor_waits++;
        end else begin
          if (hresp && !monitor_error_first) fail("AHB: one-cycle ERROR response");
          if (!hresp && monitor_error_first) fail("AHB: ERROR response ended with hresp low");
          if (!hresp && monitor_waits < 3)
            fail($sformatf("AHB: OKAY after %0d wait states, fewer than three", monitor_waits));
          phase_next = 0;
        end
      end else if (!hreadyout || hresp) begin
        fail($sformatf("AHB: hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
      end

      // check the master side
      if (master_held && master_previous != {hsel, htrans, hwrite, hsize, haddr})
        fail("AHB: address phase changed while hready was low");
    end
    master_held = htrans[1] && !hready;
    master_previous = {hsel, htrans, hwrite, hsize, haddr};

    // track the data phase
    if (hsel && hready && htrans[1]) begin
      phase_next = 1;
      monitor_error_first = 0;
      monitor_waits = 0;
      monitor_taken++;
      monitor_taken_time = $realtime;
    end
    monitor_phase = phase_next;
  end

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  int reset_events = 0;
  realtime reset_quiet_time = 0;

  task automatic assert_core_reset();
    core_rst_n = 0;
    reset_events++;
  endtask

  task automatic assert_fabric_reset();
    fabric_rst_n = 0;
    reset_events++;
  endtask

  // Mark the window in which an AHB ERROR is allowed after a reset ends.
  task automatic note_reset_end();
    reset_events++;
    reset_quiet_time = $realtime + 30.0;
  endtask

  // Wait until both domains and each one's view of the other are out of reset.
  task automatic wait_reset_done();
    repeat (8) @(posedge core_clk);
    repeat (6) @(posedge fabric_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    #(RESET_NS);
    core_rst_n = 1;
    note_reset_end();
  endtask

  task automatic pulse_fabric_reset();
    assert_fabric_reset();
    #(RESET_NS);
    fabric_rst_n = 1;
    note_reset_end();
  endtask

  // ------------------------------------------------------------------
  // host sequences
  // ------------------------------------------------------------------

  logic [31:0] coefficient_model[COEFFICIENTS];

  function automatic logic [15:0] coefficient_address(input int index);
    return 16'h8000 + 16'(4 * index);
  endfunction

  function automatic void write_coefficient(input int index, input logic [31:0] value);
    coefficient_model[index] = value;
    reg_write(coefficient_address(index), value, $sformatf("coefficient %0d", index));
  endfunction

  function automatic void expect_coefficient(input int index, input string what);
    reg_expect(coefficient_address(index), coefficient_model[index], $sformatf("%s: coefficient %0d", what, index));
  endfunction

  task automatic load_coefficients();
    note($sformatf("loading %0d coefficients of case %s", COEFFICIENTS, case_name));
    for (int i = 0; i < COEFFICIENTS; i++) write_coefficient(i, case_coefficients[i]);
    for (int n = 0; n < 24; n++) expect_coefficient(n < 6 ? 1228 * n + 3 : $urandom_range(COEFFICIENTS - 1), "load");
    ahb_sync();
    note("coefficients loaded");
  endtask

  function automatic void write_settings(input int frame);
    reg_write(SCALE, {16'($urandom), case_scale[frame]});
    reg_write(RECON_SHIFT, {27'($urandom), case_shift[frame]});
  endfunction

  function automatic logic [31:0] latency_register();
    if (last_latency < 0) return 0;
    return last_latency > 65535 ? 32'hFFFF : 32'(last_latency);
  endfunction

  // Check the status and counters with no frame in flight.
  function automatic void expect_counters();
    reg_expect(STATUS, {30'b0, saturated_model, 1'b0}, "STATUS");
    reg_expect(FRAME_COUNT, frame_count_model, "FRAME_COUNT");
    reg_expect(ERROR_COUNT, error_count_model, "ERROR_COUNT");
    reg_expect(LATENCY_LAST, latency_register(), "LATENCY_LAST");
  endfunction

  task automatic read_lanes();
    logic [31:0] data;
    reg_read(CONFIG, data);
    lanes = data;
    if (lanes < 2 || lanes > 6) fail($sformatf("CONFIG reports %0d lanes, outside 2 to 6", lanes));
  endtask

  task automatic wait_slope_beat(input int tag, input int beat);
    longint limit = core_cycle + 200000;
    while (!(slope_last_tag > tag || (slope_last_tag == tag && slope_last_beat >= beat))) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("slope beat %0d of frame tag %0d was not accepted", beat, tag));
        return;
      end
    end
  endtask

  task automatic wait_frames(input int count);
    longint limit = core_cycle + 100000 + 20000 * count;
    while (frames_completed < count) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("only %0d of %0d frames completed", frames_completed, count));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    longint limit = core_cycle + 300000;
    while (expected_beats.size() > 0 || slope_queue.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%0d layer beats still expected", expected_beats.size()));
        return;
      end
    end
  endtask

  task automatic poll_busy(input bit value, input int polls);
    logic [31:0] data;
    for (int n = 0; n < polls; n++) begin
      reg_read(STATUS, data);
      if (data[0] == value) return;
      repeat (20) @(posedge core_clk);
    end
    fail($sformatf("STATUS.BUSY did not read %0d within %0d polls", value, polls));
  endtask

  // Run one frame alone and check every register that it touches.
  task automatic run_single(input int frame, input bit idle_before = 1);
    int tag;
    int done = frames_completed;
    write_settings(frame);
    if (idle_before) reg_expect(STATUS, {30'b0, saturated_model, 1'b0}, "STATUS before the frame");
    ahb_sync();
    tag = queue_frame(frame);
    wait_slope_beat(tag, 2);
    poll_busy(1, 4);
    wait_frames(done + 1);
    expect_counters();
    ahb_sync();
  endtask

  // Run frames back to back, writing each next frame's settings while the one before runs.
  task automatic run_back_to_back(input int first, input int count, input bit junk_settings);
    int tags[$];
    int done = frames_completed;
    write_settings(first);
    ahb_sync();
    for (int n = 0; n < count; n++) tags.push_back(queue_frame(first + n));
    for (int n = 0; n < count; n++) begin
      wait_slope_beat(tags[n], 2);
      if (junk_settings) begin
        reg_write(SCALE, $urandom);
        reg_write(RECON_SHIFT, $urandom);
        ahb_sync();
        repeat ($urandom_range(1500)) @(posedge core_clk);
      end
      if (n + 1 < count) write_settings(first + n + 1);
      ahb_sync();
      wait_frames(done + n + 1);
      reg_expect(LATENCY_LAST, latency_register(), "LATENCY_LAST");
      reg_expect(FRAME_COUNT, frame_count_model, "FRAME_COUNT");
      ahb_sync();
    end
  endtask

  // ------------------------------------------------------------------
  // register map
  // ------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    logic [15:0] read_only[5] = '{STATUS, FRAME_COUNT, ERROR_COUNT, LATENCY_LAST, CONFIG};
    int boundaries[8] = '{0, 2047, 2048, 4095, 4096, 6143, 255, 256};
    logic [15:0] unmapped[8] = '{16'h0020, 16'h0024, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC};
    logic [15:0] beyond[5] = '{16'hE000, 16'hE004, 16'hE5A8, 16'hF000, 16'hFFFC};
    int frequency_word[24];

    note("reset values");
    expect_counters();
    reg_expect(CONTROL, 32'h0, "CONTROL");
    reg_expect(SCALE, 32'h0000_00FF, "SCALE");
    reg_expect(RECON_SHIFT, 32'd15, "RECON_SHIFT");
    reg_expect(CONFIG, lanes, "CONFIG");

    ahb_sync();
    note("read-write fields");
    foreach (patterns[i]) begin
      reg_write(CONTROL, patterns[i]);
      reg_expect(CONTROL, {31'b0, patterns[i][0]}, "CONTROL (ZERO_MODES reads 0)");
      reg_write(SCALE, patterns[i]);
      reg_expect(SCALE, {16'b0, patterns[i][15:0]}, "SCALE");
      reg_write(RECON_SHIFT, patterns[i]);
      reg_expect(RECON_SHIFT, {27'b0, patterns[i][4:0]}, "RECON_SHIFT");
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reg_write(SCALE, 32'h1 << bit_index);
      reg_expect(SCALE, 32'h1 << bit_index, "SCALE walking one");
      reg_write(RECON_SHIFT, ~(32'h1 << (bit_index % 5)));
      reg_expect(RECON_SHIFT, 32'h1F & ~(32'h1 << (bit_index % 5)), "RECON_SHIFT walking zero");
    end
    reg_write(CONTROL, 32'h2);
    reg_expect(CONTROL, 32'h0, "CONTROL after writing ZERO_MODES alone");

    ahb_sync();
    note("read-only registers");
    reg_write(SCALE, 32'h0000_1234);
    reg_write(RECON_SHIFT, 32'h0000_0000);
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    expect_counters();
    reg_expect(CONFIG, lanes, "CONFIG after a write");
    reg_expect(SCALE, 32'h0000_1234, "SCALE after writes to other registers");

    ahb_sync();
    note("coefficient window");
    for (int n = 0; n < 24; n++) begin
      frequency_word[n] = 2048 * (n / 8) + 256 * (n % 8) + 16 * 9 + 5;
      write_coefficient(frequency_word[n], {8'(n), 8'hC3, 8'(n), 8'h3C});
    end
    foreach (boundaries[i]) write_coefficient(boundaries[i], $urandom);
    foreach (frequency_word[i]) expect_coefficient(frequency_word[i], "one frequency");
    foreach (boundaries[i]) expect_coefficient(boundaries[i], "window boundary");

    // Overwrite words with values that clear bits, because an OR-ing SRAM model keeps them.
    write_coefficient(SWEEP_TARGET, 32'h0000_0002);
    write_coefficient(SWEEP_TARGET, 32'h0000_0001);
    expect_coefficient(SWEEP_TARGET, "0x2 then 0x1");
    write_coefficient(SWEEP_TARGET, 32'hFFFF_FFFF);
    write_coefficient(SWEEP_TARGET, 32'h0000_0000);
    expect_coefficient(SWEEP_TARGET, "ones then zero");
    foreach (frequency_word[n]) begin
      write_coefficient(frequency_word[n], ~coefficient_model[frequency_word[n]]);
      if (n % 4 == 3) foreach (frequency_word[m]) expect_coefficient(frequency_word[m], "read-modify-write");
    end

    ahb_sync();
    note("ERROR responses");
    reg_write(CONTROL, 32'h0);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1, SCALE, 3'(size), "wrong hsize");
      expect_error(0, SCALE, 3'(size), "wrong hsize");
      expect_error(1, coefficient_address(9), 3'(size), "wrong hsize");
      expect_error(1, CONTROL, 3'(size), "wrong hsize");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, SCALE + 16'(offset), 3'd2, "unaligned");
      expect_error(0, SCALE + 16'(offset), 3'd2, "unaligned");
      expect_error(1, coefficient_address(9) + 16'(offset), 3'd2, "unaligned");
      expect_error(1, CONTROL + 16'(offset), 3'd2, "unaligned");
    end
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 3'd2, "unmapped register");
      expect_error(0, unmapped[i], 3'd2, "unmapped register");
    end
    foreach (beyond[i]) for (int k = 0; k < 3; k++) write_coefficient(2048 * k + (int'(beyond[i]) - 'hE000) / 4, $urandom);
    foreach (beyond[i]) begin
      expect_error(1, beyond[i], 3'd2, "beyond the coefficient window");
      expect_error(0, beyond[i], 3'd2, "beyond the coefficient window");
    end
    reg_expect(SCALE, 32'h0000_1234, "SCALE after refused writes");
    reg_expect(CONTROL, 32'h0, "CONTROL after refused writes");
    reg_expect(RECON_SHIFT, 32'h0, "RECON_SHIFT after refused writes");
    foreach (beyond[i])
      for (int k = 0; k < 3; k++) expect_coefficient(2048 * k + (int'(beyond[i]) - 'hE000) / 4, "after refused writes");
    foreach (frequency_word[i]) expect_coefficient(frequency_word[i], "after refused writes");

    ahb_sync();
    note("bus corner cases");
    // Offer an address phase while another slave holds hready low.
    void'(ahb_submit(1, CONTROL, 32'h1, EXPECT_OKAY, '0, "other slave", 3'd2, 0, 2'b10, 5));
    reg_write(SCALE, 32'h0000_4321, "write behind another slave's wait states");
    void'(ahb_submit(0, CONTROL, 32'h0, EXPECT_OKAY, '0, "other slave", 3'd2, 0, 2'b10, 3));
    reg_expect(SCALE, 32'h0000_4321, "SCALE written behind another slave's wait states");
    reg_expect(CONTROL, 32'h0, "CONTROL after transfers to another slave");

    // Send IDLE and BUSY with hsel high.
    void'(ahb_submit(1, SCALE, 32'h0000_0BAD, EXPECT_OKAY, '0, "IDLE", 3'd2, 1, 2'b00));
    void'(ahb_submit(1, SCALE, 32'h0000_0BAD, EXPECT_OKAY, '0, "BUSY", 3'd2, 1, 2'b01));
    void'(ahb_submit(1, CONTROL, 32'h1, EXPECT_OKAY, '0, "BUSY", 3'd2, 1, 2'b01));
    reg_expect(SCALE, 32'h0000_4321, "SCALE after IDLE and BUSY transfers");
    reg_expect(CONTROL, 32'h0, "CONTROL after a BUSY transfer");

    // Pipeline a write, a read and a SEQ read of one word, then an ERROR and a read.
    write_coefficient(77, 32'h2468_ACE0);
    expect_coefficient(77, "pipelined read after write");
    void'(ahb_submit(0, coefficient_address(77), 32'h0, EXPECT_DATA, 32'h2468_ACE0, "SEQ read", 3'd2, 1, 2'b11));
    expect_error(1, SCALE, 3'd1, "halfword write");
    reg_expect(SCALE, 32'h0000_4321, "SCALE read straight after an ERROR");
    ahb_sync();

    // Bypass the reset synchronizers with test_mode and reset each domain.
    note("resets in test_mode");
    @(negedge core_clk);
    test_mode = 1;
    reg_write(SCALE, 32'h0000_0770);
    reg_expect(SCALE, 32'h0000_0770, "SCALE in test_mode");
    ahb_sync();
    @(negedge core_clk);
    pulse_core_reset();
    repeat (2) @(posedge core_clk);
    if (!s_slope_tready) fail("s_slope_tready low two cycles after a core reset in test_mode");
    repeat (6) @(posedge fabric_clk);
    reg_expect(SCALE, 32'h0000_00FF, "SCALE after a core reset in test_mode");
    reg_write(SCALE, 32'h0000_0771);
    ahb_sync();
    pulse_fabric_reset();
    repeat (4) @(posedge fabric_clk);
    reg_expect(SCALE, 32'h0000_0771, "SCALE after a fabric reset in test_mode");
    reg_expect(CONFIG, lanes, "CONFIG in test_mode");
    ahb_sync();
    @(negedge core_clk);
    test_mode = 0;
    reg_expect(SCALE, 32'h0000_0771, "SCALE after leaving test_mode");
    ahb_sync();
  endtask

  // ------------------------------------------------------------------
  // frames
  // ------------------------------------------------------------------

  task automatic test_single();
    load_case("single");
    load_coefficients();
    run_single(0);
  endtask

  task automatic test_settings();
    load_case("random");
    load_coefficients();
    run_back_to_back(0, case_frames, 1);
    wait_idle();
    expect_counters();
  endtask

  task automatic test_stalls();
    int done;
    load_case("random");
    load_coefficients();
    slope_gap_percent = 30;
    layer_stall_percent = 40;
    run_back_to_back(0, case_frames, 0);
    wait_idle();
    expect_counters();

    // Hold the layer stream past the range of LATENCY_LAST.
    note("layer stream held for 70000 cycles");
    slope_gap_percent = 0;
    layer_stall_percent = 0;
    layer_hold = 1;
    done = frames_completed;
    write_settings(0);
    ahb_sync();
    void'(queue_frame(0));
    repeat (70000) @(posedge core_clk);
    layer_hold = 0;
    wait_frames(done + 1);
    expect_counters();
  endtask

  task automatic test_reload();
    int tags[$];
    load_case("reload");
    load_coefficients();
    write_settings(0);
    ahb_sync();
    for (int frame = 0; frame < case_frames; frame++) tags.push_back(queue_frame(frame));

    for (int frame = 1; frame < case_frames; frame++) begin
      bit updated = 0;
      foreach (case_updates[i]) if (int'(case_updates[i][63:48]) == frame) updated = 1;
      wait_slope_beat(tags[frame-1], 2);
      if (!updated) begin
        write_settings(frame);
        ahb_sync();

        // Read and rewrite coefficients in place until the frame ends, so that some meet the reconstruction.
        while (frames_completed < frame) begin
          int index = $urandom_range(COEFFICIENTS - 1);
          expect_coefficient(index, "read during a frame");
          write_coefficient(index, coefficient_model[index]);
          expect_coefficient(index ^ 'h100, "read during a frame");
          ahb_sync();
        end
        continue;
      end

      // Set HOLD while the previous frame runs and wait for BUSY to clear.
      note($sformatf("HOLD set for the update before frame %0d", frame));
      reg_write(CONTROL, 32'h1);
      ahb_sync();
      poll_busy(0, 400);
      if (frames_completed != frame) fail($sformatf("BUSY clear after %0d frames, expected %0d", frames_completed, frame));
      repeat (200) @(posedge core_clk);
      reg_expect(STATUS, {30'b0, saturated_model, 1'b0}, "STATUS while HOLD keeps the next frame waiting");
      ahb_sync();
      if (slope_last_tag == tags[frame] && slope_last_beat > 1)
        fail($sformatf("%0d beats of a held frame were accepted", slope_last_beat + 1));
      if (frames_completed != frame) fail("a frame ran while HOLD was set");

      // Check a clearing overwrite, then apply the case's updates.
      write_coefficient(100, 32'h0000_0002);
      write_coefficient(100, 32'h0000_0001);
      expect_coefficient(100, "0x2 then 0x1");
      write_coefficient(100, case_coefficients[100]);
      foreach (case_updates[i])
        if (int'(case_updates[i][63:48]) == frame) write_coefficient(int'(case_updates[i][47:32]), case_updates[i][31:0]);
      foreach (case_updates[i])
        if (int'(case_updates[i][63:48]) == frame) expect_coefficient(int'(case_updates[i][47:32]), "update");
      write_settings(frame);
      reg_write(CONTROL, 32'h0);
      ahb_sync();
      note($sformatf("HOLD cleared, frame %0d released", frame));
    end
    wait_idle();
    expect_counters();
  endtask

  // Send part of a frame with its framing flags as given.
  function automatic int queue_partial(input int frame, input int last_beat, input int tuser_beat,
                                       input int tlast_beat);
    int tag = frame_tag++;
    for (int beat = 0; beat <= last_beat; beat++) push_beat(frame, beat, beat == tuser_beat, beat == tlast_beat, tag, 0);
    return tag;
  endfunction

  task automatic test_framing();
    string what[9] = '{"early tlast on beat 126", "early tlast on beat 40", "missing tlast on beat 127",
                       "early tuser on beat 1", "early tuser on beat 99", "missing tuser on beat 0",
                       "tuser and tlast on beat 0", "tuser and tlast on beat 51", "early tuser on beat 127"};
    int bad_frame[9] = '{1, 1, 1, 2, 3, 1, 0, 3, 2};
    int last_beat[9] = '{127, 127, 127, 0, 98, 127, 0, 51, 126};
    int tuser_beat[9] = '{0, 0, 0, 0, 0, -1, 0, 0, 0};
    int tlast_beat[9] = '{126, 40, -1, -1, -1, 127, 0, 51, -1};
    int tag;
    int done;
    load_case("random");
    load_coefficients();
    run_single(0);

    // Send each bad frame, then a good one that the error must not disturb.
    foreach (what[i]) begin
      int good = (i + 2) % case_frames;
      note(what[i]);
      write_settings(good);
      ahb_sync();
      void'(queue_partial(bad_frame[i], last_beat[i], tuser_beat[i], tlast_beat[i]));
      if (i == 7) slope_queue[$].first = 1;
      error_count_model++;
      run_single(good, 0);
    end

    // Abort a frame under HOLD; the beat that revealed the error waits.
    note("early tuser while HOLD is set");
    write_settings(0);
    ahb_sync();
    tag = queue_partial(2, 60, 0, -1);
    wait_slope_beat(tag, 2);
    reg_write(CONTROL, 32'h1);
    ahb_sync();
    done = frames_completed;
    tag = queue_frame(0);
    error_count_model++;
    poll_busy(0, 50);
    repeat (300) @(posedge core_clk);
    reg_expect(STATUS, {30'b0, saturated_model, 1'b0}, "STATUS while the next frame waits for HOLD");
    reg_expect(ERROR_COUNT, error_count_model, "ERROR_COUNT under HOLD");
    ahb_sync();
    if (slope_last_tag == tag && slope_last_beat > 1)
      fail($sformatf("%0d beats of a held frame were accepted", slope_last_beat + 1));
    if (frames_completed != done || expected_beats.size() != 48) fail("a frame ran while HOLD was set");
    reg_write(CONTROL, 32'h0);
    ahb_sync();
    wait_frames(done + 1);
    expect_counters();

    // Beats with tlast that the ingest drops while a frame is in flight
    // leave that frame's latency as it is.
    for (int n = 0; n < 2; n++) begin
      note(pick(n == 0, "lone tlast beat while a frame is in flight", "tuser and tlast beat while a frame is in flight"));
      write_settings(1);
      ahb_sync();
      done = frames_completed;
      tag = queue_frame(1);
      wait_slope_beat(tag, 127);
      repeat (1000) @(posedge core_clk);
      if (frames_completed != done) fail("the frame ended before the dropped beat was sent");
      push_beat(0, 5, n == 1, 1, frame_tag++, 0);
      error_count_model++;
      wait_frames(done + 1);
      wait_idle();
      expect_counters();
      ahb_sync();
    end
  endtask

  task automatic test_saturation();
    string names[2] = '{"saturation", "full_scale"};
    foreach (names[i]) begin
      load_case(names[i]);
      load_coefficients();
      for (int frame = 0; frame < case_frames; frame++) begin
        run_single(frame);
        if (saturated_model) begin
          // Clear SATURATED only by writing 1 to it.
          reg_write(STATUS, 32'hFFFF_FFFD);
          reg_expect(STATUS, 32'h2, "STATUS after writing 0 to SATURATED");
          reg_write(STATUS, 32'h0000_0002);
          reg_expect(STATUS, 32'h0, "STATUS after clearing SATURATED");
          ahb_sync();
          saturated_model = 0;
        end
      end
    end
  endtask

  task automatic test_workload();
    load_case("workload");
    load_coefficients();
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_back_to_back(0, case_frames, 0);
    wait_idle();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    expect_counters();
    ahb_sync();
    if (!worst_latency_valid) fail("no frame of the workload ran without layer stalls");
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  int neighbours[$];

  // Pick the words that a misdirected read-modify-write of the target would hit.
  function automatic void build_neighbours();
    int frequencies[5] = '{'h59, 'h5A, 'h5B, 'h00, 'hFF};
    neighbours.delete();
    foreach (frequencies[i])
      for (int m = 4; m < 8; m++) neighbours.push_back(2048 + 256 * m + frequencies[i]);
    for (int m = 1; m < 8; m += 4) begin
      neighbours.push_back(256 * m + 'h5A);
      neighbours.push_back(4096 + 256 * m + 'h5A);
    end
    neighbours.push_back(2048 + 256 * 1 + 'h5A);
    neighbours.push_back(0);
  endfunction

  // Measure one coefficient transfer from its address phase to its end.
  task automatic measure_transfer(input bit write, output real length_ns);
    int id;
    ahb_sync();
    id = ahb_submit(write, coefficient_address(SWEEP_TARGET), coefficient_model[SWEEP_TARGET], EXPECT_NONE);
    wait (ahb_retired > id);
    length_ns = ahb_end_time[id] - monitor_taken_time;
    ahb_forget(id);
  endtask

  // Hit one bridge transfer with a reset in each core cycle of its length.
  task automatic reset_sweep(input bit core, input bit fabric, input bit write);
    real length_ns;
    string kind = pick(core && fabric, "both resets", pick(core, "core reset", "fabric reset"));
    build_neighbours();
    foreach (neighbours[i]) write_coefficient(neighbours[i], $urandom);
    measure_transfer(write, length_ns);
    note($sformatf("%s in each cycle of a bridge %s of %.1f ns", kind, pick(write, "write", "read"), length_ns));

    // Sweep past the response too, because the request and acknowledge still return to zero.
    for (int delay = 0; delay < int'(length_ns) + 12; delay++) begin
      logic [31:0] old_value = 32'h5A5A_0000 | 32'(delay);
      logic [31:0] new_value = 32'hA5A5_FFFF ^ 32'(delay << 8);
      logic [31:0] data;
      bit error;
      int id;
      int taken;
      realtime fall_time;
      string where = $sformatf("%s in cycle %0d of a %s", kind, delay, pick(write, "write", "read"));

      write_coefficient(SWEEP_TARGET, old_value);
      write_coefficient(1234, 32'hC0DE_0000 | 32'(delay));
      reg_write(SCALE, 32'h0000_0A5A);
      reg_write(CONTROL, 32'h0);
      ahb_sync();

      taken = monitor_taken;
      id = ahb_submit(write, coefficient_address(SWEEP_TARGET), new_value, EXPECT_NONE);
      wait (monitor_taken != taken);
      #(monitor_taken_time + 0.2 + real'(delay) * core_period - $realtime);
      fall_time = $realtime;
      if (core) assert_core_reset();
      if (fabric) assert_fabric_reset();
      #(RESET_NS);
      if (core) core_rst_n = 1;
      if (fabric) fabric_rst_n = 1;
      note_reset_end();
      wait (ahb_retired > id);
      error = ahb_error[id];
      data = ahb_read_data[id];

      // The slave is in reset from the third fabric edge after the fall, so a later end must be ERROR.
      if (fabric && !error && ahb_end_time[id] > fall_time + 3.0 * fabric_period)
        fail($sformatf("%s: OKAY %.1f ns after the reset fell", where, ahb_end_time[id] - fall_time));
      if (!write && !error && data !== old_value)
        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", where, data, old_value));
      ahb_forget(id);
      wait_reset_done();

      reg_read(coefficient_address(SWEEP_TARGET), data);
      if (write && !error && data !== new_value) fail($sformatf("%s: write ended OKAY, word reads 0x%08h", where, data));
      if (core && !fabric && write && error && data !== old_value)
        fail($sformatf("%s: write ended with ERROR but the word reads 0x%08h", where, data));
      if (write && data !== new_value && data !== old_value)
        fail($sformatf("%s: word reads 0x%08h, neither old nor new", where, data));
      if (!write && data !== old_value) fail($sformatf("%s: the read changed the word to 0x%08h", where, data));
      coefficient_model[SWEEP_TARGET] = data;
      foreach (neighbours[i]) if (neighbours[i] != SWEEP_TARGET) expect_coefficient(neighbours[i], where);
      expect_coefficient(1234, where);
      reg_expect(CONTROL, 32'h0, {"CONTROL after ", where});
      reg_expect(SCALE, core ? 32'h0000_00FF : 32'h0000_0A5A, {"SCALE after ", where});
      ahb_sync();
    end

    // Put back the case's coefficients.
    foreach (neighbours[i]) write_coefficient(neighbours[i], case_coefficients[neighbours[i]]);
    write_coefficient(SWEEP_TARGET, case_coefficients[SWEEP_TARGET]);
    write_coefficient(1234, case_coefficients[1234]);
    ahb_sync();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int held = 0;
    int accepted;
    longint limit;
    load_case("single");
    load_coefficients();

    // Fill the egress with the layer stream stalled, then reset the core.
    note("core reset with the layer stream stalled and the egress full");
    write_settings(0);
    ahb_sync();
    layer_hold = 1;
    void'(queue_frame(0));
    void'(queue_partial(0, 1, 0, -1));
    limit = core_cycle + 40000;
    while (held < 20 && core_cycle < limit) begin
      @(posedge core_clk);
      held = m_layer_tvalid ? held + 1 : 0;
    end
    if (held < 20) fail("no layer beat waited with the layer stream stalled");
    @(negedge core_clk);
    assert_core_reset();

    // Expect ERROR while the fabric side sees the core reset.
    #(15);
    ahb_transfer(0, CONFIG, 32'h0, data, error);
    if (!error) fail("AHB read during the core reset ended with OKAY");

    // Offer a first beat in the first cycle after the reset.
    while (core_low_edges < RESET_NS) @(negedge core_clk);
    slope_manual = 1;
    slope_current.tag = -1;
    slope_current.beat = 0;
    slope_current.closes_frame = 0;
    s_slope_tdata = case_slopes[0];
    s_slope_tuser = 1;
    s_slope_tlast = 0;
    s_slope_tvalid = 1;
    accepted = slope_accepted;
    ahb_pause = 1;
    void'(ahb_submit(0, CONFIG, 32'h0, EXPECT_ERROR, '0, "read in the first cycle after the core reset"));
    core_rst_n = 1;
    ahb_pause = 0;
    note_reset_end();
    layer_hold = 0;
    repeat (5) @(posedge core_clk);
    if (slope_accepted != accepted) fail("slope beat accepted within five cycles of the core reset");

    // Abort that frame on its second beat, which counts as one framing error.
    wait (slope_accepted != accepted);
    @(negedge core_clk);
    s_slope_tdata = case_slopes[1];
    s_slope_tuser = 0;
    s_slope_tlast = 1;
    wait (slope_accepted == accepted + 2);
    @(negedge core_clk);
    s_slope_tvalid = 0;
    slope_manual = 0;
    error_count_model = 1;
    wait_reset_done();
    poll_busy(0, 20);
    expect_counters();
    reg_expect(CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(SCALE, 32'h0000_00FF, "SCALE after core reset");
    reg_expect(RECON_SHIFT, 32'd15, "RECON_SHIFT after core reset");
    ahb_sync();

    // The coefficients survive the reset.
    run_single(0);
    reset_sweep(1, 0, 1);
    reset_sweep(1, 0, 0);
    run_single(0);
  endtask

  task automatic test_fabric_reset();
    int tag;
    int done;
    int id;
    logic [31:0] data;
    load_case("random");
    load_coefficients();

    // Reset the fabric side while frames stream; the core keeps processing.
    note("fabric reset during frames");
    slope_gap_percent = 20;
    layer_stall_percent = 20;
    done = frames_completed;
    for (int frame = 0; frame < 2; frame++) begin
      write_settings(frame);
      ahb_sync();
      tag = queue_frame(frame);
      wait_slope_beat(tag, frame == 0 ? 64 : 127);
      repeat ($urandom_range(0, 1500)) @(posedge core_clk);
      pulse_fabric_reset();
      wait_reset_done();
      wait_frames(done + frame + 1);
    end
    slope_gap_percent = 0;
    layer_stall_percent = 0;
    expect_counters();

    // Offer a transfer in the first cycle after the fabric reset.
    note("AHB write in the first cycle after the fabric reset");
    write_coefficient(SWEEP_TARGET, 32'h1111_2222);
    ahb_sync();
    @(negedge fabric_clk);
    assert_fabric_reset();
    #(RESET_NS);
    ahb_pause = 1;
    id = ahb_submit(1, coefficient_address(SWEEP_TARGET), 32'h3333_4444, EXPECT_ERROR, '0,
                    "transfer in the first cycle after the fabric reset");
    @(posedge fabric_clk);
    fabric_release_request = 1;
    ahb_pause = 0;
    ahb_sync();
    note_reset_end();
    wait_reset_done();
    reg_read(coefficient_address(SWEEP_TARGET), data);
    if (data !== 32'h1111_2222 && data !== 32'h3333_4444)
      fail($sformatf("coefficient reads 0x%08h after a transfer refused in reset", data));
    coefficient_model[SWEEP_TARGET] = data;
    write_coefficient(SWEEP_TARGET, case_coefficients[SWEEP_TARGET]);
    ahb_sync();

    // Meet a refused transfer's ERROR response with a fabric reset in each cycle.
    note("fabric reset in each cycle of an ERROR response");
    for (int delay = 0; delay < 5; delay++) begin
      @(negedge fabric_clk);
      assert_fabric_reset();
      repeat (delay) @(posedge fabric_clk);
      expect_error(1, SCALE, 3'd0, $sformatf("byte write %0d cycles into a fabric reset", delay));
      #(RESET_NS - real'(delay) * fabric_period);
      fabric_rst_n = 1;
      note_reset_end();
      ahb_sync();
      wait_reset_done();
    end
    reg_expect(SCALE, {16'b0, case_scale[1]}, "SCALE after refused byte writes");
    ahb_sync();

    reset_sweep(0, 1, 1);
    reset_sweep(0, 1, 0);
    run_single(2);
  endtask

  // Random host traffic that accepts ERROR only around a reset.
  bit traffic_on = 0;

  task automatic host_traffic();
    while (traffic_on) begin
      logic [31:0] data;
      bit error;
      int events = reset_events;
      bit in_reset = !core_rst_n || !fabric_rst_n;
      int index = $urandom_range(COEFFICIENTS - 1);
      int choice = $urandom_range(2);
      logic [15:0] address = choice == 2 ? CONFIG : coefficient_address(index);
      ahb_transfer(choice == 1, address, coefficient_model[index], data, error);
      if (error && events == reset_events && !in_reset && $realtime > reset_quiet_time)
        fail($sformatf("host access to 0x%04h ended with ERROR away from any reset", address));
      if (!error && choice == 0 && data !== coefficient_model[index])
        fail($sformatf("coefficient %0d reads 0x%08h, expected 0x%08h", index, data, coefficient_model[index]));
      if (!error && choice == 2 && data !== lanes) fail($sformatf("CONFIG reads 0x%08h", data));
      repeat ($urandom_range(0, 6)) @(posedge fabric_clk);
    end
  endtask

  task automatic test_resets();
    load_case("random");
    load_coefficients();
    slope_gap_percent = 20;
    layer_stall_percent = 20;

    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      int done;
      bit core = kind != 1;
      bit fabric = kind != 0;
      real core_skew = kind == 2 ? real'($urandom_range(0, 20000)) / 1000.0 : 0.0;
      real fabric_skew = kind == 2 ? real'($urandom_range(0, 20000)) / 1000.0 : 0.0;

      write_settings(round % case_frames);
      ahb_sync();
      done = frames_completed;
      void'(queue_frame(round % case_frames));
      traffic_on = 1;
      fork
        host_traffic();
      join_none
      repeat ($urandom_range(10, 5000)) @(posedge core_clk);
      #(real'($urandom_range(0, 999)) / 1000.0);
      note($sformatf("round %0d: %s from a random state", round,
                     pick(kind == 0, "core reset", pick(kind == 1, "fabric reset", "both resets"))));

      // Assert and release in a random order.
      fork
        if (core) begin
          #(core_skew);
          assert_core_reset();
          #(RESET_NS);
          core_rst_n = 1;
        end
        if (fabric) begin
          #(fabric_skew);
          assert_fabric_reset();
          #(RESET_NS);
          fabric_rst_n = 1;
        end
      join
      note_reset_end();
      traffic_on = 0;
      wait_reset_done();
      ahb_sync();

      if (core) begin
        poll_busy(0, 20);
        expect_counters();
        reg_expect(CONTROL, 32'h0, "CONTROL after core reset");
        reg_expect(SCALE, 32'h0000_00FF, "SCALE after core reset");
        ahb_sync();
      end else begin
        wait_frames(done + 1);
      end

      // Recover with a good frame.
      run_single((round + 1) % case_frames);
    end
    slope_gap_percent = 0;
    layer_stall_percent = 0;
    reset_sweep(1, 1, 1);
    reset_sweep(1, 1, 0);
    run_single(0);
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  bit bench_ready = 0;
  bit test_done = 0;
  bit tests_known;

  // Give each test a process of its own, which keeps the generated code small.
  initial begin wait (bench_ready); if (test_name == "registers") begin test_registers(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "single") begin test_single(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "settings") begin test_settings(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "stalls") begin test_stalls(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "reload") begin test_reload(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "framing") begin test_framing(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "saturation") begin test_saturation(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "core_reset") begin test_core_reset(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "fabric_reset") begin test_fabric_reset(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "resets") begin test_resets(); test_done = 1; end end
  initial begin wait (bench_ready); if (test_name == "workload") begin test_workload(); test_done = 1; end end

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));
    note($sformatf("seed %0d, core_clk %.3f ns, fabric_clk %.3f ns", seed, core_period, fabric_period));

    limit_ns = test_name == "registers" ? 200000.0 : 2000000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, limit_ns));
        $finish;
      end
    join_none

    // Power up in reset.
    #(0.2);
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (4) @(posedge core_clk);
    powered_up = 1;
    #(RESET_NS + 10);
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_reset_done();
    monitor_on = 1;
    read_lanes();

    tests_known = test_name inside {"registers", "single", "settings", "stalls", "reload", "framing", "saturation",
                                    "core_reset", "fabric_reset", "resets", "workload"};
    if (!tests_known) fail($sformatf("unknown test '%s'", test_name));
    bench_ready = 1;
    wait (test_done);

    // Nothing may be left over.
    ahb_sync();
    wait_idle();
    repeat (200) @(posedge core_clk);
    if (expected_beats.size() != 0) fail("layer beats still expected at the end");
    note($sformatf("%0d layer beats and %0d frames checked, %0d AHB transfers", layer_beats_checked,
                   frames_completed, ahb_issued));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
    $finish;
  end

endmodule
