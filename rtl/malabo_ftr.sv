// MALABO-FTR tile
module malabo_ftr #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [255:0] s_slope_tdata,
  input  logic         s_slope_tvalid,
  output logic         s_slope_tready,
  input  logic         s_slope_tlast,
  input  logic         s_slope_tuser,
  output logic [255:0] m_layer_tdata,
  output logic         m_layer_tvalid,
  input  logic         m_layer_tready,
  output logic         m_layer_tlast,
  output logic         m_layer_tuser,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic fabric_reset;

  reset_synchronizer u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_out(core_reset)
  );

  reset_synchronizer u_fabric_reset (
    .clk(fabric_clk),
    .reset_n_in(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out(fabric_reset)
  );

  // Register port
  logic        transfer_request;
  logic        transfer_write;
  logic [15:2] transfer_address;
  logic [31:0] transfer_write_data;
  logic        transfer_done;
  logic        transfer_error;
  logic [31:0] transfer_read_data;
  logic        host_request;
  logic        host_write;
  logic [15:2] host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic [31:0] host_read_data;
  logic        host_error;

  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .reset(fabric_reset),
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
    .transfer_request(transfer_request),
    .transfer_write(transfer_write),
    .transfer_address(transfer_address),
    .transfer_write_data(transfer_write_data),
    .transfer_done(transfer_done),
    .transfer_error(transfer_error),
    .transfer_read_data(transfer_read_data)
  );

  register_bridge u_register_bridge (
    .fabric_clk(fabric_clk),
    .fabric_reset(fabric_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .transfer_request(transfer_request),
    .transfer_write(transfer_write),
    .transfer_address(transfer_address),
    .transfer_write_data(transfer_write_data),
    .transfer_done(transfer_done),
    .transfer_error(transfer_error),
    .transfer_read_data(transfer_read_data),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data),
    .host_error(host_error)
  );

  logic        coefficient_request;
  logic        coefficient_write;
  logic [12:0] coefficient_index;
  logic [31:0] coefficient_write_data;
  logic        coefficient_done;
  logic [31:0] coefficient_read_data;
  logic        hold;
  logic [15:0] scale;
  logic [4:0]  recon_shift;
  logic        busy;
  logic        saturation_event;
  logic        frame_done;
  logic        framing_error;
  logic        latency_valid;
  logic [15:0] latency_value;

  register_block #(
    .LANES(LANES)
  ) u_register_block (
    .clk(core_clk),
    .reset(core_reset),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data),
    .host_error(host_error),
    .coefficient_request(coefficient_request),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .coefficient_write_data(coefficient_write_data),
    .coefficient_done(coefficient_done),
    .coefficient_read_data(coefficient_read_data),
    .hold(hold),
    .scale(scale),
    .recon_shift(recon_shift),
    .busy(busy),
    .saturation_event(saturation_event),
    .frame_done(frame_done),
    .framing_error(framing_error),
    .latency_valid(latency_valid),
    .latency_value(latency_value)
  );

  // Slope ingest
  logic         start_allowed;
  logic         row_valid;
  logic [255:0] row_data;
  logic [2:0]   row_map;
  logic [3:0]   row_index;
  logic         row_first;
  logic         row_last;
  logic         row_take;
  logic         frame_abort;
  logic         frame_last_taken;
  logic [15:0]  frame_last_age;

  slope_ingest u_slope_ingest (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .s_slope_tdata(s_slope_tdata),
    .s_slope_tvalid(s_slope_tvalid),
    .s_slope_tready(s_slope_tready),
    .s_slope_tlast(s_slope_tlast),
    .s_slope_tuser(s_slope_tuser),
    .start_allowed(start_allowed),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_map(row_map),
    .row_index(row_index),
    .row_first(row_first),
    .row_last(row_last),
    .row_take(row_take),
    .framing_error(framing_error),
    .frame_abort(frame_abort),
    .frame_last_taken(frame_last_taken),
    .frame_last_age(frame_last_age)
  );

  // Sequencer
  logic             layer_last_accepted;
  logic             last_beat_sent;
  logic             command_valid;
  logic             command_write;
  logic [1:0]       command_kind;
  logic [2:0]       command_map;
  logic [3:0]       command_row;
  logic [3:0]       command_column;
  logic             command_half;
  logic [7:0]       command_mask;
  logic [2:0]       command_lane;
  logic             coefficient_read;
  logic [7:0]       coefficient_frequency;
  logic [LANES-1:0] lane_start;
  logic             start_recon;
  logic             start_half;
  logic             start_inverse;
  logic [3:0]       start_scale;
  logic [4:0]       frame_recon_shift;
  logic [LANES-1:0] lane_load_bank;
  logic [LANES-1:0] lane_load_row;
  logic             load_recon;
  logic             load_half;
  logic             load_access;
  logic             writeback_half;
  logic             writeback_access;
  logic [1:0]       writeback_kind;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic             beat_ready;

  assign layer_last_accepted = m_layer_tvalid && m_layer_tready && m_layer_tlast;

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clk),
    .reset(core_reset),
    .hold(hold),
    .scale(scale),
    .recon_shift(recon_shift),
    .busy(busy),
    .frame_done(frame_done),
    .latency_valid(latency_valid),
    .latency_value(latency_value),
    .frame_last_taken(frame_last_taken),
    .frame_last_age(frame_last_age),
    .layer_last_accepted(layer_last_accepted),
    .last_beat_sent(last_beat_sent),
    .start_allowed(start_allowed),
    .row_valid(row_valid),
    .row_map(row_map),
    .row_index(row_index),
    .row_first(row_first),
    .row_last(row_last),
    .row_take(row_take),
    .frame_abort(frame_abort),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_kind(command_kind),
    .command_map(command_map),
    .command_row(command_row),
    .command_column(command_column),
    .command_half(command_half),
    .command_mask(command_mask),
    .command_lane(command_lane),
    .coefficient_read(coefficient_read),
    .coefficient_frequency(coefficient_frequency),
    .lane_start(lane_start),
    .start_recon(start_recon),
    .start_half(start_half),
    .start_inverse(start_inverse),
    .start_scale(start_scale),
    .frame_recon_shift(frame_recon_shift),
    .lane_load_bank(lane_load_bank),
    .lane_load_row(lane_load_row),
    .load_recon(load_recon),
    .load_half(load_half),
    .load_access(load_access),
    .writeback_half(writeback_half),
    .writeback_access(writeback_access),
    .writeback_kind(writeback_kind),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_ready(beat_ready)
  );

  // Coefficient store
  logic [767:0] coefficients;

  coefficient_store u_coefficient_store (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .coefficient_request(coefficient_request),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .coefficient_write_data(coefficient_write_data),
    .coefficient_done(coefficient_done),
    .coefficient_read_data(coefficient_read_data),
    .read_enable(coefficient_read),
    .read_frequency(coefficient_frequency),
    .coefficients(coefficients)
  );

  // Banks
  logic [7:0]   bank_chip_enable;
  logic [7:0]   bank_write_enable;
  logic [255:0] bank_write_data;
  logic [255:0] bank_read_data;
  logic [63:0]  bank_addresses;
  logic [1:0]   access_kind;
  logic [2:0]   access_map;
  logic [3:0]   access_row;
  logic [3:0]   access_column;
  logic         access_half;
  logic [2:0]   access_rotation;
  logic [255:0] position_data;
  logic [255:0] selected_data;
  logic [LANES*256-1:0] lane_data;

  bank_write_crossbar #(
    .LANES(LANES)
  ) u_bank_write_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_kind(command_kind),
    .command_map(command_map),
    .command_row(command_row),
    .command_column(command_column),
    .command_half(command_half),
    .command_mask(command_mask),
    .command_lane(command_lane),
    .lane_data(lane_data),
    .selected_data(selected_data),
    .bank_chip_enable(bank_chip_enable),
    .bank_write_enable(bank_write_enable),
    .bank_write_data(bank_write_data),
    .access_kind(access_kind),
    .access_map(access_map),
    .access_row(access_row),
    .access_column(access_column),
    .access_half(access_half)
  );

  bank_address u_bank_address (
    .kind(access_kind),
    .map(access_map),
    .row(access_row),
    .column(access_column),
    .half(access_half),
    .address(bank_addresses),
    .rotation(access_rotation)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bank_sram u_bank (
      .clk(core_clk),
      .chip_enable(bank_chip_enable[bank]),
      .write_enable(bank_write_enable[bank]),
      .address(bank_addresses[8 * bank +: 8]),
      .write_data(bank_write_data[32 * bank +: 32]),
      .read_data(bank_read_data[32 * bank +: 32])
    );
  end

  bank_read_crossbar u_bank_read_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .rotation(access_rotation),
    .bank_data(bank_read_data),
    .position_data(position_data)
  );

  // Lanes
  logic [LANES-1:0] lane_saturation;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane u_lane (
      .clk(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .start(lane_start[lane]),
      .start_recon(start_recon),
      .start_half(start_half),
      .start_inverse(start_inverse),
      .start_scale(start_scale),
      .recon_shift(frame_recon_shift),
      .load_bank(lane_load_bank[lane]),
      .load_recon(load_recon),
      .load_row(lane_load_row[lane]),
      .load_half(load_half),
      .load_access(load_access),
      .bank_data(position_data),
      .coefficients(coefficients),
      .row_data(row_data),
      .writeback_half(writeback_half),
      .writeback_access(writeback_access),
      .writeback_kind(writeback_kind),
      .writeback_data(lane_data[256 * lane +: 256]),
      .saturation(lane_saturation[lane])
    );
  end

  assign saturation_event = |lane_saturation;

  // Layer egress
  layer_egress u_layer_egress (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(selected_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .m_layer_tdata(m_layer_tdata),
    .m_layer_tvalid(m_layer_tvalid),
    .m_layer_tready(m_layer_tready),
    .m_layer_tlast(m_layer_tlast),
    .m_layer_tuser(m_layer_tuser),
    .last_beat_sent(last_beat_sent)
  );

endmodule
