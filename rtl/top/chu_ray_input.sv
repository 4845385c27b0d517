// ---------------------------------------------------------------------------
// chu_ray_input.sv : ray port, header derivation, slots and queues
// ---------------------------------------------------------------------------
module chu_ray_input #(
  parameter int RAY_DEPTH = 6,
  parameter int BEAT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_head,
  input  logic         ray_last,
  input  logic [143:0] ray_data,

  input  logic         write_pending,
  input  logic         fill_busy,

  input  logic         slot_free_valid,
  input  logic [4:0]   slot_free_index,

  output logic         alloc_valid,
  output logic [4:0]   alloc_slot,
  output logic [15:0]  alloc_tag,
  output logic         alloc_empty,

  output logic         ray_notice,
  output logic [$clog2(RAY_DEPTH)-1:0] ray_notice_pointer,
  output logic [4:0]   ray_notice_slot,
  input  logic         ray_release,
  input  logic [$clog2(RAY_DEPTH)-1:0] ray_read_pointer,
  output logic [181:0] ray_read_record,
  output logic [4:0]   ray_read_slot,

  output logic         beat_available,
  input  logic         beat_room,
  output logic [131:0] beat_indices,
  output logic [3:0]   beat_count,
  output logic         beat_last,

  output logic         candidates_queued,
  output logic         port_busy,
  output logic         busy
);

  localparam int RAY_POINTER = $clog2(RAY_DEPTH);
  localparam int BEAT_POINTER = $clog2(BEAT_DEPTH);
  localparam int SIDE_WIDTH = 97;
  localparam int DERIVED_WIDTH = 90;
  localparam int DERIVE_STAGES = 12;
  localparam logic signed [17:0] SHEAR_HIGH = 18'sd65536;
  localparam logic signed [17:0] SHEAR_LOW = -18'sd65536;
  localparam logic signed [33:0] UNIT_PRODUCT = 34'sh1_0000_0000;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------
  logic         ready_reg;
  logic         accept;
  logic         beat_valid;
  logic         beat_head;
  logic         beat_end;
  logic [143:0] beat_data;

  // The ready flop falls with the reset request, and the port block masks it
  // in the cycle before, so that no beat is taken once a reset has arrived.
  // The beat in the port register closes the port for one cycle behind a
  // header with a list, and behind a last beat while a write is pending, so
  // the ready flop needs no path from the port.
  logic pending_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_seen <= 1'b0;
    end else begin
      pending_seen <= write_pending;
    end
  end

  assign ray_ready = ready_reg & ~port_block & ~(beat_valid & beat_head & ~beat_end)
                   & ~(beat_valid & beat_end & pending_seen);
  assign accept = ray_valid & ray_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Data is captured every cycle and qualified by beat_valid.
  always_ff @(posedge clk) begin
    beat_head <= ray_head;
    beat_end <= ray_last;
    beat_data <= ray_data;
  end

  // -------------------------------------------------------------------------
  // Beat classification
  // -------------------------------------------------------------------------
  logic       ray_open;
  logic       ray_open_next;
  logic       header;
  logic       header_full;
  logic       candidate_beat;
  logic       close_write;
  logic       beat_write;
  logic       beat_queue_write;
  logic [3:0] header_count;
  logic [3:0] count_clipped;

  assign header = beat_valid & beat_head;
  assign header_full = header & ~beat_end;
  assign candidate_beat = beat_valid & ~beat_head & ray_open;
  assign header_count = beat_data[135:132];
  assign count_clipped = (header_count > 4'd12) ? 4'd12 : header_count;

  // A header that meets an open ray closes it with an empty last beat.
  assign close_write = header & ray_open;
  assign beat_write = candidate_beat & ((count_clipped != 4'd0) | beat_end);
  assign beat_queue_write = close_write | beat_write;

  always_comb begin
    ray_open_next = ray_open;
    if (header) begin
      ray_open_next = ~beat_end;
    end else if (candidate_beat & beat_end) begin
      ray_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_open <= 1'b0;
    end else begin
      ray_open <= ray_open_next;
    end
  end

  // -------------------------------------------------------------------------
  // Slot allocation
  // -------------------------------------------------------------------------
  logic [31:0] slot_free_mask;
  logic [5:0]  slot_free_count;
  logic [5:0]  slot_free_count_next;
  logic [4:0]  slot_pick;
  logic [31:0] slot_mask_next;

  always_comb begin
    slot_pick = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (slot_free_mask[i]) begin
        slot_pick = 5'(i);
      end
    end
  end

  always_comb begin
    slot_mask_next = slot_free_mask;
    if (header) begin
      slot_mask_next[slot_pick] = 1'b0;
    end
    if (slot_free_valid) begin
      slot_mask_next[slot_free_index] = 1'b1;
    end
  end

  assign slot_free_count_next = slot_free_count - {5'd0, header} + {5'd0, slot_free_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_mask <= '1;
      slot_free_count <= 6'd32;
    end else begin
      slot_free_mask <= slot_mask_next;
      slot_free_count <= slot_free_count_next;
    end
  end

  // Allocation notice
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= header;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= slot_pick;
    alloc_tag <= beat_data[15:0];
    alloc_empty <= beat_end;
  end

  // -------------------------------------------------------------------------
  // Header fields
  // -------------------------------------------------------------------------
  logic signed [17:0] origin_x;
  logic signed [17:0] origin_y;
  logic signed [17:0] origin_z;
  logic signed [17:0] shear_x;
  logic signed [17:0] shear_y;
  logic [17:0]        shear_z;
  logic [1:0]         axis_z;
  logic [17:0]        limit_t;
  logic [17:0]        ray_origin_x;
  logic [17:0]        ray_origin_y;
  logic [17:0]        ray_origin_z;
  logic signed [17:0] shear_x_clamped;
  logic signed [17:0] shear_y_clamped;
  logic [SIDE_WIDTH-1:0] side_fields;

  assign origin_x = beat_data[33:16];
  assign origin_y = beat_data[51:34];
  assign origin_z = beat_data[69:52];
  assign shear_x = beat_data[87:70];
  assign shear_y = beat_data[105:88];
  assign shear_z = beat_data[123:106];
  assign axis_z = (beat_data[125:124] == 2'd3) ? 2'd2 : beat_data[125:124];
  assign limit_t = beat_data[143:126];

  // Axis permutation, z axis last
  always_comb begin
    case (axis_z)
      2'd0: begin
        ray_origin_x = origin_y;
        ray_origin_y = origin_z;
        ray_origin_z = origin_x;
      end
      2'd1: begin
        ray_origin_x = origin_z;
        ray_origin_y = origin_x;
        ray_origin_z = origin_y;
      end
      default: begin
        ray_origin_x = origin_x;
        ray_origin_y = origin_y;
        ray_origin_z = origin_z;
      end
    endcase
  end

  assign side_fields = {slot_pick, axis_z, limit_t, shear_z, ray_origin_z, ray_origin_y, ray_origin_x};

  always_comb begin
    shear_x_clamped = shear_x;
    if (shear_x > SHEAR_HIGH) begin
      shear_x_clamped = SHEAR_HIGH;
    end else if (shear_x < SHEAR_LOW) begin
      shear_x_clamped = SHEAR_LOW;
    end
  end

  always_comb begin
    shear_y_clamped = shear_y;
    if (shear_y > SHEAR_HIGH) begin
      shear_y_clamped = SHEAR_HIGH;
    end else if (shear_y < SHEAR_LOW) begin
      shear_y_clamped = SHEAR_LOW;
    end
  end

  // -------------------------------------------------------------------------
  // Derivation pipeline
  // -------------------------------------------------------------------------
  // Stage numbers count cycles after the port register. Headers that need the
  // derivation are at least two cycles apart, so each multiplier takes the x
  // operand of a header in one cycle and its y operand in the next. The
  // operands are chosen one stage ahead and registered, which keeps the
  // choice out of the first stage of the multiplier.
  logic [DERIVE_STAGES:1]   derive_valid;
  logic [8:1][17:0]         shear_x_stage;
  logic [10:1][17:0]        shear_y_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      derive_valid <= '0;
    end else begin
      derive_valid <= {derive_valid[DERIVE_STAGES-1:1], header_full};
    end
  end

  always_ff @(posedge clk) begin
    shear_x_stage <= {shear_x_stage[7:1], shear_x_clamped};
    shear_y_stage <= {shear_y_stage[9:1], shear_y_clamped};
  end

  // Squared length of the shear, stages 1 to 5
  logic signed [17:0] square_operand;
  logic signed [33:0] square_product;
  logic signed [33:0] square_first;
  logic [33:0]        square_half;
  logic [6:0][33:0]   square_generate;
  logic [5:0][33:0]   square_propagate;
  logic [17:0]        length_square;

  always_ff @(posedge clk) begin
    square_operand <= derive_valid[1] ? shear_y_stage[1] : shear_x_clamped;
  end

  chu_mul2 #(
    .AW(18),
    .BW(1),
    .CW(1),
    .PW(34),
    .SQUARE(1)
  ) u_square (
    .clk(clk),
    .a(square_operand),
    .b(1'b0),
    .c(1'b0),
    .p(square_product)
  );

  // The sum of the squares uses a prefix carry tree, because a ripple carry
  // over 34 bits misses the cycle. Only its upper 18 bits are used.
  assign square_half = square_first ^ square_product;
  assign square_generate[0] = square_first & square_product;
  assign square_propagate[0] = square_half;

  for (genvar level = 0; level < 6; level++) begin : g_square_level
    for (genvar i = 0; i < 34; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign square_generate[level+1][i] = square_generate[level][i]
                                           | (square_propagate[level][i] & square_generate[level][J]);
        if (level < 5) begin : g_propagate
          assign square_propagate[level+1][i] = square_propagate[level][i] & square_propagate[level][J];
        end
      end else begin : g_pass
        assign square_generate[level+1][i] = square_generate[level][i];
        if (level < 5) begin : g_propagate
          assign square_propagate[level+1][i] = square_propagate[level][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    square_first <= square_product;
    length_square <= square_half[33:16] ^ square_generate[6][32:15];
  end

  // Table lookup, stages 5 to 6, held for stage 7
  logic [7:0]         table_index;
  logic signed [15:0] table_value;
  logic [17:0]        length_high;

  assign table_index = length_square[17] ? 8'd255 : length_square[16:9];

  chu_g_table u_g_table (
    .clk(clk),
    .hold(derive_valid[6]),
    .index(table_index),
    .value(table_value)
  );

  always_ff @(posedge clk) begin
    length_high <= length_square;
  end

  // Scaled shear and axis factor, stages 6 to 9
  logic signed [17:0] scale_shear;
  logic signed [15:0] scale_product;
  logic signed [15:0] axis_product;

  always_ff @(posedge clk) begin
    scale_shear <= derive_valid[6] ? shear_y_stage[6] : shear_x_stage[5];
  end

  chu_mul2 #(
    .AW(16),
    .BW(18),
    .CW(34),
    .PW(16),
    .SHIFT(16)
  ) u_scale (
    .clk(clk),
    .a(table_value),
    .b(scale_shear),
    .c(34'sd0),
    .p(scale_product)
  );

  // The axis factor k = 65536 + m is kept as m, which lies within -27728
  // to 0, so that its products are 16 by 18 bits like the others.
  chu_mul2 #(
    .AW(16),
    .BW(19),
    .CW(34),
    .PW(16),
    .SHIFT(16)
  ) u_axis (
    .clk(clk),
    .a(table_value),
    .b({1'b0, length_high}),
    .c(34'sd0),
    .p(axis_product)
  );

  // Matrix terms, stages 9 to 12
  // The scaled x shear and the axis factor are taken in stage 8 and held for
  // stage 9; the scaled y shear is taken in stage 9.
  logic signed [15:0] scaled_x;
  logic signed [15:0] scaled_y;
  logic signed [15:0] axis_factor;
  logic signed [17:0] cross_shear;
  logic signed [17:0] axis_shear;
  logic               cross_unit;
  logic signed [17:0] cross_product;
  logic signed [17:0] axis_term_product;
  logic signed [17:0] term_22_product;
  logic [17:0]        term_11;
  logic [17:0]        axis_x;
  logic [DERIVED_WIDTH-1:0] derived_fields;

  always_ff @(posedge clk) begin
    if (derive_valid[8]) begin
      scaled_x <= scale_product;
      axis_factor <= axis_product;
    end
    scaled_y <= scale_product;
    cross_shear <= derive_valid[9] ? shear_y_stage[9] : shear_x_stage[8];
    axis_shear <= derive_valid[9] ? shear_y_stage[9] : shear_x_stage[8];
    cross_unit <= ~derive_valid[9];
  end

  chu_mul2 #(
    .AW(16),
    .BW(18),
    .CW(34),
    .PW(18),
    .SHIFT(16)
  ) u_cross (
    .clk(clk),
    .a(scaled_x),
    .b(cross_shear),
    .c({1'b0, cross_unit, 32'd0}),
    .p(cross_product)
  );

  // (k s) >> 16 is s + ((m s) >> 16) exactly, since 65536 s has no
  // fraction bits.
  chu_mul2 #(
    .AW(16),
    .BW(18),
    .CW(34),
    .PW(18),
    .SHIFT(16)
  ) u_axis_term (
    .clk(clk),
    .a(axis_factor),
    .b(axis_shear),
    .c({axis_shear, 16'd0}),
    .p(axis_term_product)
  );

  chu_mul2 #(
    .AW(16),
    .BW(18),
    .CW(34),
    .PW(18),
    .SHIFT(16)
  ) u_term_22 (
    .clk(clk),
    .a(scaled_y),
    .b(shear_y_stage[10]),
    .c(UNIT_PRODUCT),
    .p(term_22_product)
  );

  always_ff @(posedge clk) begin
    term_11 <= cross_product;
    axis_x <= axis_term_product;
  end

  assign derived_fields = {axis_term_product, axis_x, term_22_product, cross_product, term_11};

  // -------------------------------------------------------------------------
  // Ray queue
  // -------------------------------------------------------------------------
  // An entry is taken when its header leaves the port register, which writes
  // the fields that need no arithmetic. The derived terms follow in the same
  // order, and the issue is told of the entry when they are written. The
  // crossbar reads an entry after the issue has moved past it, so the entry
  // is freed only by the crossbar's release.
  logic [RAY_DEPTH-1:0][SIDE_WIDTH-1:0]    ray_side;
  logic [RAY_DEPTH-1:0][DERIVED_WIDTH-1:0] ray_derived;
  logic [RAY_POINTER-1:0]                  ray_side_pointer;
  logic [RAY_POINTER-1:0]                  ray_derived_pointer;
  logic [RAY_POINTER:0]                    ray_credit;
  logic [RAY_POINTER:0]                    ray_credit_next;
  logic                                    derived_write;

  function automatic logic [RAY_POINTER-1:0] ray_step(input logic [RAY_POINTER-1:0] pointer);
    ray_step = (pointer == RAY_POINTER'(RAY_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign derived_write = derive_valid[DERIVE_STAGES];

  for (genvar e = 0; e < RAY_DEPTH; e++) begin : g_ray_entry
    logic                     side_clk;
    logic                     derived_clk;
    logic [SIDE_WIDTH-1:0]    side_q;
    logic [DERIVED_WIDTH-1:0] derived_q;

    chu_clock_gate u_side_gate (
      .clk(clk),
      .enable(header_full & (ray_side_pointer == RAY_POINTER'(e))),
      .scan_en(scan_en),
      .gated_clk(side_clk)
    );

    chu_clock_gate u_derived_gate (
      .clk(clk),
      .enable(derived_write & (ray_derived_pointer == RAY_POINTER'(e))),
      .scan_en(scan_en),
      .gated_clk(derived_clk)
    );

    always_ff @(posedge side_clk) begin
      side_q <= side_fields;
    end

    always_ff @(posedge derived_clk) begin
      derived_q <= derived_fields;
    end

    assign ray_side[e] = side_q;
    assign ray_derived[e] = derived_q;
  end

  assign ray_credit_next = ray_credit - (RAY_POINTER+1)'(header_full) + (RAY_POINTER+1)'(ray_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_side_pointer <= '0;
      ray_derived_pointer <= '0;
      ray_credit <= (RAY_POINTER+1)'(RAY_DEPTH);
    end else begin
      if (header_full) begin
        ray_side_pointer <= ray_step(ray_side_pointer);
      end
      if (derived_write) begin
        ray_derived_pointer <= ray_step(ray_derived_pointer);
      end
      ray_credit <= ray_credit_next;
    end
  end

  // Notice to the issue, full entry for the crossbar
  logic [SIDE_WIDTH-1:0]    read_side;
  logic [DERIVED_WIDTH-1:0] read_derived;

  assign ray_notice = derived_write;
  assign ray_notice_pointer = ray_derived_pointer;
  assign ray_notice_slot = ray_side[ray_derived_pointer][96:92];

  assign read_side = ray_side[ray_read_pointer];
  assign read_derived = ray_derived[ray_read_pointer];
  assign ray_read_slot = read_side[96:92];
  assign ray_read_record = {read_side[91:54], read_derived, read_side[53:0]};

  // -------------------------------------------------------------------------
  // Beat queue
  // -------------------------------------------------------------------------
  // A beat leaves when the issue has room for it. The issue sees the same
  // two registered terms and takes the beat in the same cycle.
  logic [BEAT_DEPTH-1:0][136:0] beat_entry;
  logic [136:0]                 beat_write_data;
  logic [BEAT_POINTER-1:0]      beat_write_pointer;
  logic [BEAT_POINTER-1:0]      beat_read_pointer;
  logic [BEAT_POINTER:0]        beat_used;
  logic [BEAT_POINTER:0]        beat_credit;
  logic [BEAT_POINTER:0]        beat_credit_next;
  logic                         beat_send;

  assign beat_write_data = close_write ? {1'b1, 4'd0, 132'd0} : {beat_end, count_clipped, beat_data[131:0]};

  for (genvar e = 0; e < BEAT_DEPTH; e++) begin : g_beat_entry
    logic         beat_clk;
    logic [136:0] entry_q;

    chu_clock_gate u_beat_gate (
      .clk(clk),
      .enable(beat_queue_write & (beat_write_pointer == BEAT_POINTER'(e))),
      .scan_en(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      entry_q <= beat_write_data;
    end

    assign beat_entry[e] = entry_q;
  end

  assign beat_available = (beat_used != '0);
  assign beat_send = beat_available & beat_room;

  // The credit of a sent entry returns one cycle late, which keeps the
  // issue's room out of the path to ray_ready.
  logic beat_send_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_send_late <= 1'b0;
    end else begin
      beat_send_late <= beat_send;
    end
  end

  assign beat_credit_next = beat_credit - (BEAT_POINTER+1)'(beat_queue_write) + (BEAT_POINTER+1)'(beat_send_late);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write_pointer <= '0;
      beat_read_pointer <= '0;
      beat_used <= '0;
      beat_credit <= (BEAT_POINTER+1)'(BEAT_DEPTH);
    end else begin
      if (beat_queue_write) begin
        beat_write_pointer <= beat_write_pointer + 1'b1;
      end
      if (beat_send) begin
        beat_read_pointer <= beat_read_pointer + 1'b1;
      end
      beat_used <= beat_used + (BEAT_POINTER+1)'(beat_queue_write) - (BEAT_POINTER+1)'(beat_send);
      beat_credit <= beat_credit_next;
    end
  end

  assign {beat_last, beat_count, beat_indices} = beat_entry[beat_read_pointer];

  // -------------------------------------------------------------------------
  // Ready
  // -------------------------------------------------------------------------
  // The ready register is computed one cycle ahead, so every resource keeps a
  // margin of two: one for the beat in the port register and one for a beat
  // accepted in this cycle. Rays stay open across a pending configuration
  // write, so the port closes only once no ray is open after this cycle's beat.
  // A fill announced by fill_busy closes the port, so that the queued
  // candidates drain and the fill can take the banks. A header with a list is
  // followed by one idle cycle, so that the derivation can spend two cycles on
  // each header.
  logic ready_base;
  logic ready_next;

  assign ready_base = ~port_block & ~rst
                    & (ray_credit_next >= (RAY_POINTER+1)'(2))
                    & (beat_credit_next >= (BEAT_POINTER+1)'(2))
                    & (slot_free_count_next >= 6'd2)
                    & ~fill_busy;
  assign ready_next = ready_base & ~(write_pending & ~ray_open_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign candidates_queued = ready_reg | (beat_valid & ~beat_head) | beat_available;
  // A beat taken at the port shows one cycle later in port_busy, which the
  // idle term adds after its own register, so no path runs from the port.
  assign port_busy = beat_valid;
  assign busy = beat_valid | alloc_valid | ray_open | (ray_credit != (RAY_POINTER+1)'(RAY_DEPTH)) | beat_available;

endmodule
