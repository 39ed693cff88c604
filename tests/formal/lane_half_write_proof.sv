// Lane store gate proof
module lane_half_write_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_recon,
  input  logic         start_half,
  input  logic         start_inverse,
  input  logic [3:0]   start_scale,
  input  logic [4:0]   recon_shift,
  input  logic         load_bank,
  input  logic         load_recon,
  input  logic         load_row,
  input  logic         load_half,
  input  logic         load_access,
  input  logic [255:0] bank_data,
  input  logic [767:0] coefficients,
  input  logic [255:0] row_data,
  input  logic         writeback_half,
  input  logic         writeback_access,
  input  logic [1:0]   writeback_kind,
  output logic [255:0] writeback_data,
  output logic         saturation
);

  lane u_lane (.*);

  // Hold reset for four edges, which fills the datapath registers through
  // their open gate, so that any earlier state is flushed
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (reset_edges != 3'd4) begin
      assume (reset);
    end
  end

  // Both points of a butterfly in one half
  always_comb begin
    if (reset_edges == 3'd4) begin
      stage2_half: assert (u_lane.stage2_recon || u_lane.stage2_destination_a[4] == u_lane.stage2_destination_b[4]);
      stage3_half: assert (u_lane.stage3_recon || u_lane.stage3_destination_a[4] == u_lane.stage3_destination_b[4]);
      stage4_half: assert (u_lane.stage4_recon || u_lane.stage4_destination_a[4] == u_lane.stage4_destination_b[4]);
      stage5_half: assert (u_lane.stage5_recon || u_lane.stage5_destination_a[4] == u_lane.stage5_destination_b[4]);
    end
  end

  // Closed half keeps every entry
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_comb begin
      if (reset_edges == 3'd4 && !u_lane.half_write[entry / 16]) begin
        closed_half: assert (u_lane.g_entry[entry].entry_next == u_lane.store[entry]);
      end
    end
  end

endmodule
