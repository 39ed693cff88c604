// Slope ingest

module slope_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Slope stream
  input  logic [255:0] s_slope_tdata,
  input  logic         s_slope_tvalid,
  output logic         s_slope_tready,
  input  logic         s_slope_tlast,
  input  logic         s_slope_tuser,

  // Rows to the sequencer
  input  logic         start_allowed,
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic [2:0]   row_map,
  output logic [3:0]   row_index,
  output logic         row_first,
  output logic         row_last,
  input  logic         row_take,

  // Frame errors
  output logic         framing_error,
  output logic         frame_abort,

  // The frame's beat 127 taken, and its cycles since acceptance
  output logic         frame_last_taken,
  output logic [15:0]  frame_last_age
);

  logic         push;
  logic         pop;
  logic [1:0]   entry_valid_q;
  logic [1:0]   entry_valid_next;
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic         tready_q;
  logic [1:0]   entry_clock;
  logic [257:0] entry_word [2];
  logic [15:0]  entry_age_q [2];

  logic         dropping_q;
  logic [6:0]   beat_q;
  logic         head_valid;
  logic         head_user;
  logic         head_last;
  logic         expect_first;
  logic         expect_last;
  logic         first_beat;
  logic         bad_first;
  logic         missing_user;
  logic         early_user;
  logic         last_mismatch;
  logic         middle_beat;
  logic         restart;
  logic         drop;

  assign push = s_slope_tvalid && tready_q;

  // Buffer entries, each on its own clock gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable((push && write_pointer_q == 1'(i)) || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [257:0] word_q;

    always_ff @(posedge entry_clock[i]) begin
      word_q <= {s_slope_tlast, s_slope_tuser, s_slope_tdata};
    end

    assign entry_word[i] = word_q;
  end

  // Check the head beat against the expected beat number
  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_user = entry_word[read_pointer_q][256];
  assign head_last = entry_word[read_pointer_q][257];
  assign expect_first = dropping_q || beat_q == 7'd0;
  assign expect_last = beat_q == 7'd127;

  assign first_beat = expect_first && head_user && !head_last;
  assign bad_first = expect_first && head_user && head_last;
  assign missing_user = !dropping_q && beat_q == 7'd0 && !head_user;
  assign early_user = !expect_first && head_user;
  assign last_mismatch = !expect_first && !head_user && head_last != expect_last;
  assign middle_beat = !expect_first && !head_user && head_last == expect_last;

  assign framing_error = head_valid && (bad_first || missing_user || early_user || last_mismatch);
  assign frame_abort = head_valid && (early_user || last_mismatch);

  // Drop silently until a tuser beat, and drop a bad beat unless it starts
  // the next frame
  assign restart = early_user && !head_last;
  assign drop = head_valid && ((dropping_q && !head_user) || (framing_error && !restart));

  // Pop on the registered take alone. The sequencer decided it in the cycle
  // before on this same head, which only a take can move, and a head that was
  // valid as a row is neither dropped nor an error.
  assign row_valid = head_valid && (middle_beat || (first_beat && start_allowed));
  assign pop = drop || row_take;

  // Frame position. A beat that restarts the frame stays at the head and is
  // checked again as beat 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping_q <= 1'b1;
      beat_q <= '0;
    end else begin
      if (framing_error && !restart) begin
        dropping_q <= 1'b1;
      end else if (row_take) begin
        dropping_q <= 1'b0;
      end
      if (frame_abort) begin
        beat_q <= '0;
      end else if (row_take) begin
        beat_q <= beat_q + 7'd1;
      end
    end
  end

  // Cycles since each entry's beat was accepted, 0 in the cycle after and
  // stopping at 0xFFFF. The latency of a frame starts at the acceptance of the
  // beat that is taken as its beat 127, which is only known at the head.
  for (genvar i = 0; i < 2; i++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_age_q[i] <= 16'hffff;
      end else if (push && write_pointer_q == 1'(i)) begin
        entry_age_q[i] <= 16'd0;
      end else if (entry_age_q[i] != 16'hffff) begin
        entry_age_q[i] <= entry_age_q[i] + 16'd1;
      end
    end
  end

  // A taken head is a row; the row expected last is beat 127 with tlast
  assign frame_last_taken = row_take && expect_last;
  assign frame_last_age = entry_age_q[read_pointer_q];

  // Buffer pointers and valid flags
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (pop) begin
      entry_valid_next[read_pointer_q] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ pop;
      tready_q <= !(&entry_valid_next);
    end
  end

  assign s_slope_tready = tready_q;
  assign row_data = entry_word[read_pointer_q][255:0];
  assign row_map = beat_q[6:4];
  assign row_index = beat_q[3:0];
  assign row_first = expect_first;
  assign row_last = expect_last;

endmodule
