// Unknown state after reset testbench

`timescale 1ns / 1ps

module x_reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real RESET_LENGTH = 40.0;
  localparam int  CORE_SETTLE_EDGES = 5;
  localparam int  FABRIC_SETTLE_EDGES = 8;
  localparam int  CORE_CHECK_CYCLES = 400;
  localparam int  FABRIC_CHECK_CYCLES = 160;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  wire         s_slope_tready;
  wire [255:0] m_layer_tdata;
  wire         m_layer_tvalid;
  wire         m_layer_tlast;
  wire         m_layer_tuser;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [7:0]   scan_out;

  // Functional mode, both streams and the AHB port idle
  malabo_ftr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_slope_tdata(256'd0),
    .s_slope_tvalid(1'b0),
    .s_slope_tready(s_slope_tready),
    .s_slope_tlast(1'b0),
    .s_slope_tuser(1'b0),
    .m_layer_tdata(m_layer_tdata),
    .m_layer_tvalid(m_layer_tvalid),
    .m_layer_tready(1'b1),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks from time zero
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Hold both resets for their minimum length, then release them together between clock edges
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_LENGTH + 0.3);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("%t: both resets released", $realtime);
  end

  // Check that the SRAM models start unknown, as the kit's macros do
  initial begin
    #0.1;
    if (dut.\g_bank[0].u_bank.u_sram .rd_out !== 32'hxxxxxxxx ||
        dut.\u_coefficient_store/g_sram[0].u_sram.u_sram .rd_out !== {128{1'bx}}) begin
      $display("FAIL the SRAM models do not start with unknown read data");
      $finish;
    end
    $display("SRAM read data starts unknown: bank 0 %h, coefficient SRAM 0 %h",
             dut.\g_bank[0].u_bank.u_sram .rd_out, dut.\u_coefficient_store/g_sram[0].u_sram.u_sram .rd_out[31:0]);
  end

  // Count each clock's rising edges after its reset is released
  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      fabric_edges++;
    end
  end

  // Control outputs, core_clk ones first
  localparam int OUTPUTS = 6;
  localparam int CORE_OUTPUTS = 4;
  wire [OUTPUTS-1:0] controls = {hresp, hreadyout, m_layer_tuser, m_layer_tlast, m_layer_tvalid, s_slope_tready};

  function automatic string output_name(int index);
    case (index)
      0: return "s_slope_tready";
      1: return "m_layer_tvalid";
      2: return "m_layer_tlast";
      3: return "m_layer_tuser";
      4: return "hreadyout";
      default: return "hresp";
    endcase
  endfunction

  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int core_checked = 0;
  int fabric_checked = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
    end
  end

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic check_outputs(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (!known(controls[index])) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("%t: %0s is %b", $realtime, output_name(index), controls[index]);
        end
        unknown_count[index]++;
      end
    end
  endtask

  task automatic print_outputs(int first, int last);
    for (int index = first; index <= last; index++) begin
      $display("  %-15s %b", output_name(index), controls[index]);
    end
  endtask

  // Sample core outputs at the falling edge of core_clk
  always @(negedge core_clk) begin
    if (core_edges >= CORE_SETTLE_EDGES && core_checked < CORE_CHECK_CYCLES) begin
      if (core_checked == 0) begin
        $display("%t: core_clk edge %0d after release, checking from here", $realtime, core_edges);
        print_outputs(0, CORE_OUTPUTS - 1);
      end
      check_outputs(0, CORE_OUTPUTS - 1);
      core_checked++;
    end
  end

  // Sample fabric outputs at the falling edge of fabric_clk
  always @(negedge fabric_clk) begin
    if (fabric_edges >= FABRIC_SETTLE_EDGES && fabric_checked < FABRIC_CHECK_CYCLES) begin
      if (fabric_checked == 0) begin
        $display("%t: fabric_clk edge %0d after release, checking from here", $realtime, fabric_edges);
        print_outputs(CORE_OUTPUTS, OUTPUTS - 1);
      end
      check_outputs(CORE_OUTPUTS, OUTPUTS - 1);
      fabric_checked++;
    end
  end

  // Count the unknown bits of a data output
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (!known(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Judge every control output once both clocks have run their checked cycles
  initial begin
    int failures;

    wait (core_checked == CORE_CHECK_CYCLES && fabric_checked == FABRIC_CHECK_CYCLES);
    $display("%t: checked %0d core_clk and %0d fabric_clk cycles", $realtime, core_checked, fabric_checked);
    print_outputs(0, OUTPUTS - 1);
    $display("Data outputs, not judged: m_layer_tdata %0d of 256 bits unknown, hrdata %0d of 32, scan_out %b",
             unknown_bits(m_layer_tdata, 256), unknown_bits({224'd0, hrdata}, 32), scan_out);

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failures++;
        $display("FAIL %0s unknown in %0d of %0d checked cycles, first at %t", output_name(index), unknown_count[index],
                 index < CORE_OUTPUTS ? CORE_CHECK_CYCLES : FABRIC_CHECK_CYCLES, first_unknown[index]);
      end
    end
    if (failures == 0) begin
      $display("X RESET PASS: every control output known from core_clk edge %0d and fabric_clk edge %0d after release",
               CORE_SETTLE_EDGES, FABRIC_SETTLE_EDGES);
    end else begin
      $display("X RESET FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RESET_LENGTH + 2.0 * CORE_CHECK_CYCLES * CORE_PERIOD + 2.0 * FABRIC_CHECK_CYCLES * FABRIC_PERIOD);
    $display("X RESET FAIL: watchdog expired");
    $finish;
  end

endmodule
