// ============================================================================
// ingest.sv   Estimate stream parser and configuration sets
// ============================================================================

module ingest
  import catboat_pmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  input  logic         est_valid,
  input  logic [1:0]   est_type,
  input  logic [127:0] est_data,
  output logic         est_ready,

  output logic         eb_wr_en,
  output logic [1:0]   eb_wr_point,
  output logic [7:0]   eb_wr_addr,
  output logic [127:0] eb_wr_data,

  output logic         rep_valid,
  output logic         rep_set,
  input  logic         rep_take,
  input  logic         eb_release,
  input  logic         quant_done,
  output cfg_t         cfg [2]
);

  localparam logic [1:0] TYPE_ESTIMATE      = 2'd0;
  localparam logic [1:0] TYPE_CONFIGURATION = 2'd1;

  typedef enum logic [1:0] {
    SET_FREE,
    SET_COLLECT,
    SET_QUEUED,
    SET_BUSY
  } set_state_t;

  // Lowest point of a nonzero mask, from its lower three bits
  function automatic logic [1:0] lowest_point(input logic [2:0] low_bits);
    if (low_bits[0]) begin
      return 2'd0;
    end else if (low_bits[1]) begin
      return 2'd1;
    end else if (low_bits[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------
  logic         accept;
  logic         capture_clk;
  logic         beat_valid;
  logic [1:0]   beat_type;
  logic [127:0] beat_data;

  assign accept = est_valid & est_ready;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_type <= est_type;
    beat_data <= est_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  logic       collecting;
  logic       collect_set;
  logic [1:0] point;
  logic [3:0] points_left;
  logic [7:0] beat_index;

  logic       is_estimate;
  logic       is_configuration;
  logic       is_reserved;
  logic [3:0] config_mask;
  logic       start;
  logic       write;
  logic       point_end;
  logic       complete;
  logic       error;
  logic       last_beat;
  logic       last_point;

  assign is_estimate      = beat_valid & (beat_type == TYPE_ESTIMATE);
  assign is_configuration = beat_valid & (beat_type == TYPE_CONFIGURATION);
  assign is_reserved      = beat_valid & beat_type[1];
  assign config_mask      = beat_data[3:0];

  assign last_beat  = (beat_index == 8'd255);
  assign last_point = (points_left == 4'd0);

  assign start     = is_configuration & (config_mask != 4'd0);
  assign write     = is_estimate & collecting;
  assign point_end = write & last_beat;
  assign complete  = point_end & last_point;

  assign error = (is_configuration & (config_mask == 4'd0))
               | (start & collecting)
               | (is_estimate & ~collecting)
               | is_reserved;

  // --------------------------------------------------------------------------
  // Estimate buffer writes
  // --------------------------------------------------------------------------
  assign eb_wr_en    = write;
  assign eb_wr_point = point;
  assign eb_wr_addr  = beat_index;
  assign eb_wr_data  = beat_data;

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------
  logic [7:0] error_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      error_count <= 8'd0;
    end else if (complete) begin
      error_count <= 8'd0;
    end else if (error && error_count != 8'd255) begin
      error_count <= error_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes from the strip
  // --------------------------------------------------------------------------
  // eb_release and rep_take come from the centre of the strip and quant_done
  // from the east end, so each lands in a register before it is used
  logic release_seen;
  logic take_seen;
  logic set_done;
  logic taken_set;
  logic done_set;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      release_seen <= 1'b0;
      take_seen    <= 1'b0;
      set_done     <= 1'b0;
      taken_set    <= 1'b0;
      done_set     <= 1'b0;
    end else begin
      release_seen <= eb_release;
      take_seen    <= rep_take;
      set_done     <= quant_done;
      done_set     <= taken_set;
      if (take_seen) begin
        taken_set <= rep_set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Set events
  // --------------------------------------------------------------------------
  // The sets feed units along the whole strip and are placed away from the
  // port. A start or a completion therefore reaches them from registers, one
  // cycle after its beat is decoded.
  set_state_t set_state [2];
  cfg_t       set_cfg [2];
  cfg_t       beat_cfg;
  cfg_t       event_cfg;
  logic       start_set;
  logic       set_start;
  logic       set_complete;
  logic       event_set;

  // A collection in progress keeps its set when it is abandoned
  assign start_set = collecting ? collect_set : (set_state[0] != SET_FREE);

  always_comb begin
    beat_cfg.report_id   = beat_data[23:16];
    beat_cfg.error_count = 8'd0;
    beat_cfg.m_code      = beat_data[14:12];
    beat_cfg.l_code      = beat_data[11:4];
    beat_cfg.point_mask  = config_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      set_start    <= 1'b0;
      set_complete <= 1'b0;
    end else begin
      set_start    <= start;
      set_complete <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      event_set <= start_set;
      event_cfg <= beat_cfg;
    end else if (complete) begin
      event_set             <= collect_set;
      event_cfg.error_count <= error_count;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration sets
  // --------------------------------------------------------------------------
  set_state_t set_state_next [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_state_next[s] = set_state[s];
    end

    if (take_seen && set_state[rep_set] == SET_QUEUED) begin
      set_state_next[rep_set] = SET_BUSY;
    end

    if (set_done && set_state[done_set] == SET_BUSY) begin
      set_state_next[done_set] = SET_FREE;
    end

    if (set_start) begin
      set_state_next[event_set] = SET_COLLECT;
    end

    if (set_complete) begin
      set_state_next[event_set] = SET_QUEUED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int s = 0; s < 2; s++) begin
        set_state[s] <= SET_FREE;
        set_cfg[s]   <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        set_state[s] <= set_state_next[s];
      end

      for (int s = 0; s < 2; s++) begin
        if (set_start && event_set == 1'(s)) begin
          set_cfg[s] <= event_cfg;
        end else if (set_complete && event_set == 1'(s)) begin
          set_cfg[s].error_count <= event_cfg.error_count;
        end
      end
    end
  end

  assign cfg[0] = set_cfg[0];
  assign cfg[1] = set_cfg[1];

  assign rep_valid = (set_state[0] == SET_QUEUED) | (set_state[1] == SET_QUEUED);
  assign rep_set   = (set_state[1] == SET_QUEUED);

  // --------------------------------------------------------------------------
  // Collection
  // --------------------------------------------------------------------------
  logic       collecting_next;
  logic [1:0] point_next;
  logic [3:0] points_left_next;
  logic [7:0] beat_index_next;
  logic [3:0] start_left;
  logic [3:0] remaining_left;

  assign start_left     = config_mask & ~(4'd1 << lowest_point(config_mask[2:0]));
  assign remaining_left = points_left & ~(4'd1 << lowest_point(points_left[2:0]));

  always_comb begin
    collecting_next  = collecting;
    point_next       = point;
    points_left_next = points_left;
    beat_index_next  = beat_index;

    if (start) begin
      collecting_next  = 1'b1;
      point_next       = lowest_point(config_mask[2:0]);
      points_left_next = start_left;
      beat_index_next  = 8'd0;
    end else if (write) begin
      beat_index_next = beat_index + 8'd1;
      if (complete) begin
        collecting_next = 1'b0;
      end else if (point_end) begin
        point_next       = lowest_point(points_left[2:0]);
        points_left_next = remaining_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      collecting  <= 1'b0;
      collect_set <= 1'b0;
      point       <= 2'd0;
      points_left <= 4'd0;
      beat_index  <= 8'd0;
    end else begin
      collecting  <= collecting_next;
      point       <= point_next;
      points_left <= points_left_next;
      beat_index  <= beat_index_next;
      if (start) begin
        collect_set <= start_set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimate buffers
  // --------------------------------------------------------------------------
  logic eb_busy;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      eb_busy <= 1'b0;
    end else begin
      eb_busy <= complete | (eb_busy & ~release_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is formed from registers next to the port only, so the set state
  // reaches it through a register. A set is taken only by a start, which the
  // collection flag covers at once, so the late copy only delays a rise.
  logic set_free;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      set_free <= 1'b1;
    end else begin
      set_free <= (set_state[0] == SET_FREE) | (set_state[1] == SET_FREE);
    end
  end

  // The beat in decode and the beat accepted now are both judged against the
  // state before them. When either may be the last beat of the report, the
  // next beat is held off until the report is complete and the estimate
  // buffers show busy. The port reset is low through the block reset and the
  // report reset.
  logic final_one;
  logic final_two;
  logic closing;
  logic ready_next;

  assign final_one = last_point & last_beat;
  assign final_two = last_point & (beat_index == 8'd254);
  assign closing   = (final_one & (beat_valid | accept)) | (final_two & beat_valid & accept);

  assign ready_next = collecting ? ~closing : (set_free & ~eb_busy);

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= ready_next;
    end
  end

endmodule
