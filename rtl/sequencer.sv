// Frame sequencer and bank port schedule
module sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic [15:0]      scale,
  input  logic [4:0]       recon_shift,
  output logic             busy,
  output logic             frame_done,
  output logic             latency_valid,
  output logic [15:0]      latency_value,
  input  logic             frame_last_taken,
  input  logic [15:0]      frame_last_age,
  input  logic             layer_last_accepted,
  input  logic             last_beat_sent,
  output logic             start_allowed,
  input  logic             row_valid,
  input  logic [2:0]       row_map,
  input  logic [3:0]       row_index,
  input  logic             row_first,
  input  logic             row_last,
  output logic             row_take,
  input  logic             frame_abort,
  output logic             command_valid,
  output logic             command_write,
  output logic [1:0]       command_kind,
  output logic [2:0]       command_map,
  output logic [3:0]       command_row,
  output logic [3:0]       command_column,
  output logic             command_half,
  output logic [7:0]       command_mask,
  output logic [2:0]       command_lane,
  output logic             coefficient_read,
  output logic [7:0]       coefficient_frequency,
  output logic [LANES-1:0] lane_start,
  output logic             start_recon,
  output logic             start_half,
  output logic             start_inverse,
  output logic [3:0]       start_scale,
  output logic [4:0]       frame_recon_shift,
  output logic [LANES-1:0] lane_load_bank,
  output logic [LANES-1:0] lane_load_row,
  output logic             load_recon,
  output logic             load_half,
  output logic             load_access,
  output logic             writeback_half,
  output logic             writeback_access,
  output logic [1:0]       writeback_kind,
  output logic             beat_valid,
  output logic             beat_first,
  output logic             beat_last,
  input  logic             beat_ready
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_INGEST = 3'd1;
  localparam logic [2:0] PHASE_FORWARD_COLUMNS = 3'd2;
  localparam logic [2:0] PHASE_RECON = 3'd3;
  localparam logic [2:0] PHASE_INVERSE_COLUMNS = 3'd4;
  localparam logic [2:0] PHASE_INVERSE_ROWS = 3'd5;
  localparam logic [2:0] PHASE_FINISH = 3'd6;
  localparam logic [2:0] PHASE_DRAIN = 3'd7;

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_FREQUENCY = 2'd2;

  localparam logic [1:0] WRITEBACK_TRANSFORM = 2'd0;
  localparam logic [1:0] WRITEBACK_RECON = 2'd1;
  localparam logic [1:0] WRITEBACK_BEAT = 2'd2;

  localparam logic [1:0] WORK_NONE = 2'd0;
  localparam logic [1:0] WORK_TRANSFORM = 2'd1;
  localparam logic [1:0] WORK_RECON = 2'd2;
  localparam logic [1:0] WORK_ROW = 2'd3;

  // Access kind and place of a job
  function automatic logic [12:0] job_access(input logic [2:0] phase, input logic [7:0] job);
    logic [1:0] kind;
    logic [2:0] map;
    logic [3:0] row;
    logic [3:0] column;
    kind = KIND_ROW;
    map = job[6:4];
    row = job[3:0];
    column = 4'd0;
    case (phase)
      PHASE_FORWARD_COLUMNS: begin
        kind = KIND_COLUMN;
        row = 4'd0;
        column = job[3:0];
      end
      PHASE_RECON: begin
        kind = KIND_FREQUENCY;
        map = 3'd0;
        row = job[7:4];
        column = job[3:0];
      end
      PHASE_INVERSE_COLUMNS: begin
        kind = KIND_COLUMN;
        map = {1'b0, job[5:4]};
        row = 4'd0;
        column = job[3:0];
      end
      PHASE_INVERSE_ROWS: begin
        map = {1'b0, job[5:4]};
      end
      default: begin
        kind = KIND_ROW;
      end
    endcase
    return {kind, map, row, column};
  endfunction

  // Next phase of a frame
  function automatic logic [2:0] following_phase(input logic [2:0] phase);
    logic [2:0] next;
    case (phase)
      PHASE_INGEST: next = PHASE_FORWARD_COLUMNS;
      PHASE_FORWARD_COLUMNS: next = PHASE_RECON;
      PHASE_RECON: next = PHASE_INVERSE_COLUMNS;
      PHASE_INVERSE_COLUMNS: next = PHASE_INVERSE_ROWS;
      default: next = PHASE_FINISH;
    endcase
    return next;
  endfunction

  // Loop slot, one cycle ahead of the bank side
  // The decisions run one cycle early and every output below is registered,
  // so an output formed in slot s reaches the lanes and banks in slot s.
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 5'd1;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  // Frame state
  logic [2:0] phase;
  logic [8:0] job_next;
  logic [8:0] job_count;
  logic rows_complete;
  logic [3:0] pending;
  logic dispatch_any;
  logic [2:0] dispatch_lane;
  logic [5:0] beats_sent;
  logic [5:0] drain_count;
  logic [15:0] frame_scale;
  logic [4:0] recon_shift_frame;
  logic phase_complete;
  logic bank_phase;

  always_comb begin
    case (phase)
      PHASE_FORWARD_COLUMNS: job_count = 9'd128;
      PHASE_RECON: job_count = 9'd256;
      default: job_count = 9'd48;
    endcase
  end

  assign bank_phase = phase == PHASE_FORWARD_COLUMNS || phase == PHASE_RECON
                   || phase == PHASE_INVERSE_COLUMNS || phase == PHASE_INVERSE_ROWS;
  assign phase_complete = pending == 4'd0
                       && ((phase == PHASE_INGEST && rows_complete) || (bank_phase && job_next == job_count));
  assign busy = phase != PHASE_IDLE;
  assign start_allowed = phase == PHASE_IDLE && !hold;
  assign frame_recon_shift = recon_shift_frame;

  // Job records of each lane, older and newer
  logic [LANES-1:0] older_valid;
  logic [2:0] older_phase [LANES];
  logic [7:0] older_job [LANES];
  logic [LANES-1:0] older_half;
  logic [1:0] older_age [LANES];
  logic [LANES-1:0] newer_valid;
  logic [2:0] newer_phase [LANES];
  logic [7:0] newer_job [LANES];
  logic [LANES-1:0] newer_half;
  logic [1:0] newer_age [LANES];

  // Work of each lane's window
  logic [1:0] window_writeback [LANES];
  logic [2:0] window_writeback_phase [LANES];
  logic [7:0] window_writeback_job [LANES];
  logic [LANES-1:0] window_writeback_half;
  logic [1:0] window_load [LANES];
  logic [2:0] window_load_phase [LANES];
  logic [7:0] window_load_job [LANES];
  logic [LANES-1:0] window_load_half;

  // Decisions of the lane whose window opens
  logic [LANES-1:0] decide;
  logic [LANES-1:0] take_slot;
  logic [LANES-1:0] writeback_go;
  logic [LANES-1:0] load_go;
  logic [LANES-1:0] load_half_choice;
  logic [LANES-1:0] row_go;
  logic [LANES-1:0] dispatch_here;
  logic [LANES-1:0] room_transform;
  logic [LANES-1:0] room_recon;
  logic [LANES-1:0] older_ready;
  logic [LANES-1:0] remaining_valid;
  logic [LANES-1:0] remaining_half;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      decide[lane] = slot == 5'(4 * lane + 3);
      take_slot[lane] = slot == 5'(4 * lane + 5);
      dispatch_here[lane] = dispatch_any || dispatch_lane == 3'(lane);
      older_ready[lane] = older_valid[lane] && (older_phase[lane] == PHASE_RECON ? older_age[lane] >= 2'd1 : older_age[lane] >= 2'd2);
      if (older_valid[lane] && older_phase[lane] == PHASE_INVERSE_ROWS) begin
        writeback_go[lane] = decide[lane] && older_ready[lane] && beat_ready && older_job[lane] == {2'b00, beats_sent};
      end else begin
        writeback_go[lane] = decide[lane] && older_ready[lane] && phase != PHASE_DRAIN;
      end
      remaining_valid[lane] = writeback_go[lane] ? newer_valid[lane] : older_valid[lane];
      remaining_half[lane] = writeback_go[lane] ? newer_half[lane] : older_half[lane];
      room_transform[lane] = !(remaining_valid[lane] && (writeback_go[lane] ? 1'b0 : newer_valid[lane]));
      room_recon[lane] = !remaining_valid[lane];
      load_half_choice[lane] = remaining_valid[lane] ? !remaining_half[lane] : 1'b0;
      load_go[lane] = decide[lane] && bank_phase && job_next != job_count && dispatch_here[lane]
                   && (phase == PHASE_RECON ? room_recon[lane] : room_transform[lane]);
      row_go[lane] = take_slot[lane] && row_valid && !frame_abort && dispatch_here[lane]
                  && ((phase == PHASE_IDLE && row_first && !hold) || (phase == PHASE_INGEST && !row_first && !rows_complete))
                  && !(older_valid[lane] && newer_valid[lane]);
    end
  end

  // Frame phases and dispatch
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      job_next <= 9'd0;
      rows_complete <= 1'b0;
      pending <= 4'd0;
      dispatch_any <= 1'b1;
      dispatch_lane <= 3'd0;
      beats_sent <= 6'd0;
      drain_count <= 6'd0;
      frame_scale <= 16'd0;
      recon_shift_frame <= 5'd0;
    end else begin
      pending <= pending + 4'(load_go != '0) + 4'(row_go != '0) - 4'(writeback_go != '0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (load_go[lane] || row_go[lane]) begin
          job_next <= job_next + 9'd1;
          dispatch_any <= 1'b0;
          dispatch_lane <= (lane == LANES - 1) ? 3'd0 : 3'(lane + 1);
        end
        if (writeback_go[lane] && older_phase[lane] == PHASE_INVERSE_ROWS) begin
          beats_sent <= beats_sent + 6'd1;
        end
      end
      if (row_go != '0 && row_last) begin
        rows_complete <= 1'b1;
      end
      if (phase == PHASE_IDLE && row_go != '0) begin
        phase <= PHASE_INGEST;
        frame_scale <= scale;
        recon_shift_frame <= recon_shift;
        rows_complete <= row_last;
        beats_sent <= 6'd0;
      end else if (phase == PHASE_INGEST && frame_abort) begin
        phase <= PHASE_DRAIN;
        pending <= 4'd0;
        drain_count <= 6'd0;
      end else if (phase == PHASE_DRAIN) begin
        drain_count <= drain_count + 6'd1;
        if (drain_count == 6'd63) begin
          phase <= PHASE_IDLE;
          dispatch_any <= 1'b1;
        end
      end else if ((phase == PHASE_INVERSE_ROWS || phase == PHASE_FINISH) && last_beat_sent) begin
        phase <= PHASE_IDLE;
        dispatch_any <= 1'b1;
      end else if (phase_complete) begin
        phase <= following_phase(phase);
        job_next <= 9'd0;
        dispatch_any <= 1'b1;
      end
    end
  end

  // Job records
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset || phase == PHASE_DRAIN) begin
        older_valid[lane] <= 1'b0;
        newer_valid[lane] <= 1'b0;
        older_age[lane] <= 2'd0;
        newer_age[lane] <= 2'd0;
      end else begin
        if (slot == 5'(4 * lane + 2)) begin
          older_age[lane] <= (older_age[lane] == 2'd3) ? 2'd3 : older_age[lane] + 2'd1;
          newer_age[lane] <= (newer_age[lane] == 2'd3) ? 2'd3 : newer_age[lane] + 2'd1;
        end
        if (writeback_go[lane]) begin
          older_valid[lane] <= newer_valid[lane];
          older_phase[lane] <= newer_phase[lane];
          older_job[lane] <= newer_job[lane];
          older_half[lane] <= newer_half[lane];
          older_age[lane] <= newer_age[lane];
          newer_valid[lane] <= 1'b0;
        end
        if (load_go[lane] || row_go[lane]) begin
          if (!remaining_valid[lane]) begin
            older_valid[lane] <= 1'b1;
            older_phase[lane] <= row_go[lane] ? PHASE_INGEST : phase;
            older_job[lane] <= row_go[lane] ? {1'b0, row_map, row_index} : job_next[7:0];
            older_half[lane] <= load_half_choice[lane];
            older_age[lane] <= 2'd0;
          end else begin
            newer_valid[lane] <= 1'b1;
            newer_phase[lane] <= row_go[lane] ? PHASE_INGEST : phase;
            newer_job[lane] <= row_go[lane] ? {1'b0, row_map, row_index} : job_next[7:0];
            newer_half[lane] <= load_half_choice[lane];
            newer_age[lane] <= 2'd0;
          end
        end
      end
    end
  end

  // Window work
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        window_writeback[lane] <= WORK_NONE;
        window_load[lane] <= WORK_NONE;
      end else begin
        if (decide[lane]) begin
          window_writeback[lane] <= WORK_NONE;
          window_load[lane] <= WORK_NONE;
          if (writeback_go[lane] && older_phase[lane] != PHASE_INVERSE_ROWS) begin
            window_writeback[lane] <= (older_phase[lane] == PHASE_RECON) ? WORK_RECON : WORK_TRANSFORM;
          end
          if (load_go[lane]) begin
            window_load[lane] <= (phase == PHASE_RECON) ? WORK_RECON : WORK_TRANSFORM;
          end
        end
        if (row_go[lane]) begin
          window_load[lane] <= WORK_ROW;
        end
      end
      if (decide[lane]) begin
        window_writeback_phase[lane] <= older_phase[lane];
        window_writeback_job[lane] <= older_job[lane];
        window_writeback_half[lane] <= older_half[lane];
        window_load_phase[lane] <= phase;
        window_load_job[lane] <= job_next[7:0];
        window_load_half[lane] <= load_half_choice[lane];
      end
      if (row_go[lane]) begin
        window_load_phase[lane] <= PHASE_INGEST;
        window_load_job[lane] <= {1'b0, row_map, row_index};
        window_load_half[lane] <= load_half_choice[lane];
      end
    end
  end

  // Bank commands, lane loads and starts of the next cycle
  logic [12:0] access;
  logic [2:0] start_phase;
  logic next_command_valid;
  logic next_command_write;
  logic [1:0] next_command_kind;
  logic [2:0] next_command_map;
  logic [3:0] next_command_row;
  logic [3:0] next_command_column;
  logic next_command_half;
  logic [7:0] next_command_mask;
  logic [2:0] next_command_lane;
  logic next_coefficient_read;
  logic [7:0] next_coefficient_frequency;
  logic [LANES-1:0] next_lane_start;
  logic next_start_recon;
  logic next_start_half;
  logic next_start_inverse;
  logic [3:0] next_start_scale;
  logic [LANES-1:0] next_lane_load_bank;
  logic [LANES-1:0] next_lane_load_row;
  logic next_load_recon;
  logic next_load_half;
  logic next_load_access;
  logic next_writeback_half;
  logic next_writeback_access;
  logic [1:0] next_writeback_kind;
  logic next_beat_valid;
  logic next_beat_first;
  logic next_beat_last;

  always_comb begin
    next_command_valid = 1'b0;
    next_command_write = 1'b0;
    next_command_mask = 8'hff;
    next_command_lane = 3'd0;
    access = job_access(PHASE_IDLE, 8'd0);
    next_writeback_half = 1'b0;
    next_writeback_access = 1'b0;
    next_writeback_kind = WRITEBACK_TRANSFORM;
    next_beat_valid = 1'b0;
    next_beat_first = 1'b0;
    next_beat_last = 1'b0;
    next_coefficient_read = 1'b0;
    next_coefficient_frequency = job_next[7:0];
    next_lane_start = '0;
    next_lane_load_bank = '0;
    next_lane_load_row = '0;
    next_load_recon = 1'b0;
    next_load_half = 1'b0;
    next_load_access = 1'b0;
    next_start_recon = 1'b0;
    next_start_half = 1'b0;
    start_phase = PHASE_IDLE;
    for (int lane = 0; lane < LANES; lane++) begin
      // Layer beat, or reconstruction coefficient read, as the window opens
      if (decide[lane]) begin
        if (writeback_go[lane] && older_phase[lane] == PHASE_INVERSE_ROWS) begin
          next_command_lane = 3'(lane);
          next_writeback_half = older_half[lane];
          next_writeback_kind = WRITEBACK_BEAT;
          next_beat_valid = 1'b1;
          next_beat_first = older_job[lane] == 8'd0;
          next_beat_last = older_job[lane] == 8'd47;
        end
        if (load_go[lane] && phase == PHASE_RECON) begin
          next_coefficient_read = 1'b1;
        end
      end
      // First window cycle: first half write-back, or the frequency read
      if (slot == 5'(4 * lane + 4)) begin
        next_command_lane = 3'(lane);
        next_writeback_half = window_writeback_half[lane];
        next_writeback_access = 1'b0;
        if (window_writeback[lane] == WORK_TRANSFORM) begin
          next_command_valid = 1'b1;
          next_command_write = 1'b1;
          access = job_access(window_writeback_phase[lane], window_writeback_job[lane]);
        end else if (window_load[lane] == WORK_RECON) begin
          next_command_valid = 1'b1;
          access = job_access(window_load_phase[lane], window_load_job[lane]);
        end
      end
      // Second: second half write-back, or the reconstruction write-back
      if (slot == 5'(4 * lane + 5)) begin
        next_command_lane = 3'(lane);
        next_writeback_half = window_writeback_half[lane];
        next_writeback_access = 1'b1;
        access = job_access(window_writeback_phase[lane], window_writeback_job[lane]);
        if (window_writeback[lane] == WORK_TRANSFORM) begin
          next_command_valid = 1'b1;
          next_command_write = 1'b1;
        end else if (window_writeback[lane] == WORK_RECON) begin
          next_command_valid = 1'b1;
          next_command_write = 1'b1;
          next_command_mask = 8'h07;
          next_writeback_kind = WRITEBACK_RECON;
        end
        if (row_go[lane]) begin
          next_lane_load_row[lane] = 1'b1;
          next_load_half = load_half_choice[lane];
        end
      end
      // Third and fourth: transform reads; reconstruction operands arrive
      if (slot == 5'(4 * lane + 6)) begin
        access = job_access(window_load_phase[lane], window_load_job[lane]);
        if (window_load[lane] == WORK_TRANSFORM) begin
          next_command_valid = 1'b1;
        end
        if (window_load[lane] == WORK_RECON) begin
          next_lane_load_bank[lane] = 1'b1;
          next_load_recon = 1'b1;
          next_lane_start[lane] = 1'b1;
          next_start_recon = 1'b1;
          start_phase = PHASE_RECON;
        end
      end
      if (slot == 5'(4 * lane + 7)) begin
        access = job_access(window_load_phase[lane], window_load_job[lane]);
        if (window_load[lane] == WORK_TRANSFORM) begin
          next_command_valid = 1'b1;
        end
      end
      // Transform operands arrive, then the transform starts
      if ((slot == 5'(4 * lane + 8) || slot == 5'(4 * lane + 9)) && window_load[lane] == WORK_TRANSFORM) begin
        next_lane_load_bank[lane] = 1'b1;
        next_load_half = window_load_half[lane];
        next_load_access = slot == 5'(4 * lane + 9);
      end
      if (slot == 5'(4 * lane + 9) && (window_load[lane] == WORK_TRANSFORM || window_load[lane] == WORK_ROW)) begin
        next_lane_start[lane] = 1'b1;
        next_start_half = window_load_half[lane];
        start_phase = window_load_phase[lane];
      end
    end
    // Stop bank commands from the cycle of the abort, as the phase changes
    if (phase == PHASE_DRAIN || (phase == PHASE_INGEST && frame_abort)) begin
      next_command_valid = 1'b0;
    end
    {next_command_kind, next_command_map, next_command_row, next_command_column} = access;
    next_command_half = slot[0];
  end

  // Direction and stage scale bits of the starting job
  always_comb begin
    next_start_inverse = start_phase == PHASE_INVERSE_COLUMNS || start_phase == PHASE_INVERSE_ROWS;
    case (start_phase)
      PHASE_INGEST: next_start_scale = frame_scale[3:0];
      PHASE_FORWARD_COLUMNS: next_start_scale = frame_scale[7:4];
      PHASE_INVERSE_COLUMNS: next_start_scale = frame_scale[11:8];
      default: next_start_scale = frame_scale[15:12];
    endcase
  end

  // Register the outputs to the lanes, the banks, the egress and the ingest
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      coefficient_read <= 1'b0;
      lane_start <= '0;
      lane_load_bank <= '0;
      lane_load_row <= '0;
      beat_valid <= 1'b0;
      row_take <= 1'b0;
    end else begin
      command_valid <= next_command_valid;
      coefficient_read <= next_coefficient_read;
      lane_start <= next_lane_start;
      lane_load_bank <= next_lane_load_bank;
      lane_load_row <= next_lane_load_row;
      beat_valid <= next_beat_valid;
      row_take <= row_go != '0;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= next_command_write;
    command_kind <= next_command_kind;
    command_map <= next_command_map;
    command_row <= next_command_row;
    command_column <= next_command_column;
    command_half <= next_command_half;
    command_mask <= next_command_mask;
    command_lane <= next_command_lane;
    coefficient_frequency <= next_coefficient_frequency;
    start_recon <= next_start_recon;
    start_half <= next_start_half;
    start_inverse <= next_start_inverse;
    start_scale <= next_start_scale;
    load_recon <= next_load_recon;
    load_half <= next_load_half;
    load_access <= next_load_access;
    writeback_half <= next_writeback_half;
    writeback_access <= next_writeback_access;
    writeback_kind <= next_writeback_kind;
    beat_first <= next_beat_first;
    beat_last <= next_beat_last;
  end

  // Frame done and latency, from the last slope beat to the last layer beat.
  // The count starts when the ingest takes a beat as a frame's beat 127,
  // from the age that beat has had since its acceptance, so that a beat with
  // tlast that the ingest drops starts nothing. The layer event is registered
  // first, so the count keeps its value and the layer port's ready input
  // reaches one flop only.
  logic layer_last_q;
  logic [15:0] latency_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_last_q <= 1'b0;
      latency_count <= 16'd0;
      latency_value <= 16'd0;
      latency_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      layer_last_q <= layer_last_accepted;
      if (frame_last_taken) begin
        latency_count <= frame_last_age == 16'hffff ? 16'hffff : frame_last_age + 16'd1;
      end else if (latency_count != 16'hffff) begin
        latency_count <= latency_count + 16'd1;
      end
      latency_valid <= 1'b0;
      if (layer_last_q) begin
        latency_value <= latency_count;
        latency_valid <= 1'b1;
      end
      frame_done <= (phase == PHASE_INVERSE_ROWS || phase == PHASE_FINISH) && last_beat_sent;
    end
  end

endmodule
