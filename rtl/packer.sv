// ============================================================================
// packer.sv   Report beat assembly and report buffer
// ============================================================================

module packer (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_rpt_n,
  input  logic        scan_en,

  input  logic        item_valid,
  input  logic        item_word,
  input  logic        item_first,
  input  logic        item_last,
  input  logic [63:0] item_data,
  output logic        pack_space,
  output logic        pack_idle,

  output logic [65:0] buffer_word [4],
  output logic [2:0]  write_pointer,
  input  logic [2:0]  read_pointer,
  input  logic        rpt_busy
);

  // --------------------------------------------------------------------------
  // Report in flight
  // --------------------------------------------------------------------------
  // While the report domain is in reset every item is dropped. After it, the
  // items are dropped up to the last beat of the report that was cut, so the
  // next report leaves whole.
  logic flush;
  logic in_report;
  logic in_report_next;
  logic discard;
  logic keep;

  assign flush          = ~rst_rpt_n;
  assign keep           = item_valid & ~flush & ~discard;
  assign in_report_next = item_valid ? ~item_last : in_report;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_report <= 1'b0;
      discard   <= 1'b0;
    end else begin
      in_report <= in_report_next;
      if (flush) begin
        discard <= in_report_next;
      end else if (item_valid && item_last) begin
        discard <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report sequence number
  // --------------------------------------------------------------------------
  // Each kept header beat takes the count into bits [47:44] and advances it,
  // modulo 16. The core reset and the report flush clear it, so the first
  // report kept after either carries 0 (Catboat-PMI Interface, section 3.1).
  logic [3:0] sequence_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n || flush) begin
      sequence_count <= 4'd0;
    end else if (keep && item_word && item_first) begin
      sequence_count <= sequence_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------
  // Fields go straight into the buffer entry at the write pointer, which
  // moves on when the beat is complete. The first field of a beat clears the
  // rest of the entry, which pads the last beat with zeros.
  logic [2:0] fill;
  logic       push;
  logic       write_clk;

  assign push = keep & (item_word | item_last | (fill == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_core_n || flush) begin
      write_pointer <= 3'd0;
      fill          <= 3'd0;
    end else if (keep) begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
        fill          <= 3'd0;
      end else begin
        fill <= fill + 3'd1;
      end
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (write_pointer[1:0] == 2'(e)) begin
        if (item_word) begin
          buffer_word[e] <= {item_first, item_last, item_data[63:48],
                             item_first ? sequence_count : item_data[47:44], item_data[43:0]};
        end else begin
          buffer_word[e][65] <= 1'b0;
          buffer_word[e][64] <= item_last;
          for (int b = 0; b < 8; b++) begin
            if (fill == 3'(b)) begin
              buffer_word[e][8*b +: 8] <= item_data[7:0];
            end else if (fill == 3'd0) begin
              buffer_word[e][8*b +: 8] <= 8'd0;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flow to the quantizer
  // --------------------------------------------------------------------------
  // Up to ten fields can be on their way when the quantizer reads the space
  // flag, which is at most three beats, so a read needs three free entries.
  logic [2:0] occupancy;

  assign occupancy = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pack_space <= 1'b0;
      pack_idle  <= 1'b0;
    end else begin
      pack_space <= (occupancy <= 3'd1);
      pack_idle  <= (occupancy == 3'd0) & (fill == 3'd0) & ~rpt_busy;
    end
  end

endmodule
