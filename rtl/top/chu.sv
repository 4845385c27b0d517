// ---------------------------------------------------------------------------
// chu.sv : curve hit unit top level
// ---------------------------------------------------------------------------
module chu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [2:0]   fill_start,
  input  logic [2:0]   fill_count,
  input  logic [10:0]  fill_base,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_head,
  input  logic         ray_last,
  input  logic [143:0] ray_data,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [127:0] hit_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]  scan_out
);

  localparam int RAY_DEPTH = 6;
  localparam int RAY_POINTER = $clog2(RAY_DEPTH);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic [2:0] core_block;
  logic       core_rst;
  logic ring_block;
  logic ring_rst;

  // Port blocks: fill, ray and hit
  chu_reset_sync #(
    .BLOCKS(3)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_block(core_block),
    .rst(core_rst)
  );

  chu_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .port_block(ring_block),
    .rst(ring_rst)
  );

  // One reset register for each tile, placed by its tile
  logic [7:0] tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= {8{~core_rst}};
  end

  // -------------------------------------------------------------------------
  // Register ring
  // -------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [3:0]  request_address;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_idle;
  logic        core_quiet;
  logic        write_pending;
  logic        rays_done;
  logic        hits_done;
  logic [3:0]  culled_count;
  logic [3:0]  refined_count;
  logic [2:0]  patch_scale;
  logic [1:0]  bank_map;
  logic [7:0]  tile_enable;

  chu_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .port_block(ring_block),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data)
  );

  chu_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_idle(core_idle),
    .write_pending(write_pending),
    .rays_done(rays_done),
    .hits_done(hits_done),
    .culled_count(culled_count),
    .refined_count(refined_count),
    .patch_scale(patch_scale),
    .bank_map(bank_map),
    .tile_enable(tile_enable)
  );

  // -------------------------------------------------------------------------
  // Fill path and banks
  // -------------------------------------------------------------------------
  logic         candidates_busy;
  logic         fill_busy;
  logic         strand_open;
  logic [7:0]   wr_valid;
  logic [63:0]  wr_row;
  logic [1983:0] wr_data;
  logic [7:0]   rd_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   rd_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  rd_row;
  logic [2047:0] rd_data;

  chu_feeder u_feeder (
    .clk(clk),
    .rst(core_rst),
    .port_block(core_block[0]),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_first(fill_first),
    .fill_last(fill_last),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .fill_base(fill_base),
    .bank_map(bank_map),
    .config_pending(write_pending),
    .candidates_busy(candidates_busy),
    .fill_busy(fill_busy),
    .strand_open(strand_open),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    chu_bank u_bank (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .wr_valid(wr_valid[b]),
      .wr_row(wr_row[8*b +: 8]),
      .wr_data(wr_data[248*b +: 248]),
      .rd_valid(rd_valid[b]),
      .rd_row(rd_row[8*b +: 8]),
      .rd_data_valid(rd_data_valid[b]),
      .rd_data(rd_data[256*b +: 256])
    );
  end

  // -------------------------------------------------------------------------
  // Ray input
  // -------------------------------------------------------------------------
  logic                   slot_free_valid;
  logic [4:0]             slot_free_index;
  logic                   alloc_valid;
  logic [4:0]             alloc_slot;
  logic [15:0]            alloc_tag;
  logic                   alloc_empty;
  logic                   ray_notice;
  logic [RAY_POINTER-1:0] ray_notice_pointer;
  logic [4:0]             ray_notice_slot;
  logic                   ray_release;
  logic [RAY_POINTER-1:0] ray_read_pointer;
  logic [181:0]           ray_read_record;
  logic [4:0]             ray_read_slot;
  logic                   beat_available;
  logic                   beat_room;
  logic [131:0]           beat_indices;
  logic [3:0]             beat_count;
  logic                   beat_last;
  logic                   candidates_queued;
  logic                   ray_port_busy;
  logic                   ray_input_busy;

  chu_ray_input #(
    .RAY_DEPTH(RAY_DEPTH)
  ) u_ray_input (
    .clk(clk),
    .rst(core_rst),
    .port_block(core_block[1]),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_head(ray_head),
    .ray_last(ray_last),
    .ray_data(ray_data),
    .write_pending(write_pending),
    .fill_busy(fill_busy),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_empty(alloc_empty),
    .ray_notice(ray_notice),
    .ray_notice_pointer(ray_notice_pointer),
    .ray_notice_slot(ray_notice_slot),
    .ray_release(ray_release),
    .ray_read_pointer(ray_read_pointer),
    .ray_read_record(ray_read_record),
    .ray_read_slot(ray_read_slot),
    .beat_available(beat_available),
    .beat_room(beat_room),
    .beat_indices(beat_indices),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .candidates_queued(candidates_queued),
    .port_busy(ray_port_busy),
    .busy(ray_input_busy)
  );

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------
  logic [7:0]             tile_credit;
  logic [7:0]             seg_credit;
  logic [3:0]             column_valid;
  logic [3:0]             column_south;
  logic [11:0]            column_bank;
  logic [43:0]            column_index;
  logic [RAY_POINTER-1:0] column_ray;
  logic                   issued_valid;
  logic [4:0]             issued_slot;
  logic [2:0]             issued_count;
  logic                   issued_close;
  logic                   issue_busy;

  // Credit returns go straight to the issue's counters, which keeps the
  // credit round trip at nine cycles, under twice the five credits a tile has.
  assign tile_credit = seg_credit;

  chu_issue #(
    .RAY_DEPTH(RAY_DEPTH)
  ) u_issue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bank_map(bank_map),
    .tile_enable(tile_enable),
    .ray_notice(ray_notice),
    .ray_notice_pointer(ray_notice_pointer),
    .ray_notice_slot(ray_notice_slot),
    .beat_available(beat_available),
    .beat_room(beat_room),
    .beat_indices(beat_indices),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .tile_credit(tile_credit),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .column_valid(column_valid),
    .column_south(column_south),
    .column_bank(column_bank),
    .column_index(column_index),
    .column_ray(column_ray),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_count(issued_count),
    .issued_close(issued_close),
    .busy(issue_busy)
  );

  // The issue registers hold every read in its rd_valid cycle.
  assign candidates_busy = candidates_queued | issue_busy;

  // -------------------------------------------------------------------------
  // Crossbar
  // -------------------------------------------------------------------------
  logic [7:0]    seg_valid;
  logic [1023:0] seg_points;
  logic [43:0]   seg_index;
  logic [19:0]   seg_slot;
  logic [727:0]  seg_ray;
  logic          crossbar_busy;

  chu_crossbar #(
    .RAY_POINTER(RAY_POINTER)
  ) u_crossbar (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_south(column_south),
    .column_bank(column_bank),
    .column_index(column_index),
    .column_ray(column_ray),
    .issued_close(issued_close),
    .rd_data(rd_data),
    .ray_read_pointer(ray_read_pointer),
    .ray_read_record(ray_read_record),
    .ray_read_slot(ray_read_slot),
    .ray_release(ray_release),
    .seg_valid(seg_valid),
    .seg_points(seg_points),
    .seg_index(seg_index),
    .seg_slot(seg_slot),
    .seg_ray(seg_ray),
    .busy(crossbar_busy)
  );

  // -------------------------------------------------------------------------
  // Tiles
  // -------------------------------------------------------------------------
  // Each tile chain passes one register on the way in and one on the way out,
  // because the wire from the south edge to a north tile takes more than the
  // port's share of the cycle. These registers have no reset, since their
  // data path is the chain itself in shift mode.
  logic [31:0] tile_scan_out;
  logic [31:0] scan_in_stage;
  logic [31:0] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[31:0];
    scan_out_stage <= tile_scan_out;
  end

  assign scan_out[31:0] = scan_out_stage;

  // Column c feeds tile c in the north row and tile c + 4 in the south row.
  logic [7:0]   res_valid;
  logic [791:0] res_data;
  logic [7:0]   cnt_culled;
  logic [7:0]   cnt_refined;

  chu_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .seg_valid(seg_valid[0]),
    .seg_points(seg_points[255:0]),
    .seg_index(seg_index[10:0]),
    .seg_slot(seg_slot[4:0]),
    .seg_ray(seg_ray[181:0]),
    .seg_credit(seg_credit[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[98:0]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[0]),
    .cnt_refined(cnt_refined[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[3:0]),
    .scan_out(tile_scan_out[3:0])
  );

  chu_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .seg_valid(seg_valid[1]),
    .seg_points(seg_points[511:256]),
    .seg_index(seg_index[21:11]),
    .seg_slot(seg_slot[9:5]),
    .seg_ray(seg_ray[363:182]),
    .seg_credit(seg_credit[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[197:99]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[1]),
    .cnt_refined(cnt_refined[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[7:4]),
    .scan_out(tile_scan_out[7:4])
  );

  chu_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .seg_valid(seg_valid[2]),
    .seg_points(seg_points[767:512]),
    .seg_index(seg_index[32:22]),
    .seg_slot(seg_slot[14:10]),
    .seg_ray(seg_ray[545:364]),
    .seg_credit(seg_credit[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[296:198]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[2]),
    .cnt_refined(cnt_refined[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[11:8]),
    .scan_out(tile_scan_out[11:8])
  );

  chu_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .seg_valid(seg_valid[3]),
    .seg_points(seg_points[1023:768]),
    .seg_index(seg_index[43:33]),
    .seg_slot(seg_slot[19:15]),
    .seg_ray(seg_ray[727:546]),
    .seg_credit(seg_credit[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[395:297]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[3]),
    .cnt_refined(cnt_refined[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[15:12]),
    .scan_out(tile_scan_out[15:12])
  );

  chu_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .seg_valid(seg_valid[4]),
    .seg_points(seg_points[255:0]),
    .seg_index(seg_index[10:0]),
    .seg_slot(seg_slot[4:0]),
    .seg_ray(seg_ray[181:0]),
    .seg_credit(seg_credit[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[494:396]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[4]),
    .cnt_refined(cnt_refined[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[19:16]),
    .scan_out(tile_scan_out[19:16])
  );

  chu_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .seg_valid(seg_valid[5]),
    .seg_points(seg_points[511:256]),
    .seg_index(seg_index[21:11]),
    .seg_slot(seg_slot[9:5]),
    .seg_ray(seg_ray[363:182]),
    .seg_credit(seg_credit[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[593:495]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[5]),
    .cnt_refined(cnt_refined[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[23:20]),
    .scan_out(tile_scan_out[23:20])
  );

  chu_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .seg_valid(seg_valid[6]),
    .seg_points(seg_points[767:512]),
    .seg_index(seg_index[32:22]),
    .seg_slot(seg_slot[14:10]),
    .seg_ray(seg_ray[545:364]),
    .seg_credit(seg_credit[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[692:594]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[6]),
    .cnt_refined(cnt_refined[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[27:24]),
    .scan_out(tile_scan_out[27:24])
  );

  chu_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .seg_valid(seg_valid[7]),
    .seg_points(seg_points[1023:768]),
    .seg_index(seg_index[43:33]),
    .seg_slot(seg_slot[19:15]),
    .seg_ray(seg_ray[727:546]),
    .seg_credit(seg_credit[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[791:693]),
    .cfg_patch_scale(patch_scale),
    .cnt_culled(cnt_culled[7]),
    .cnt_refined(cnt_refined[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_stage[31:28]),
    .scan_out(tile_scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[40:32] = '0;

  // -------------------------------------------------------------------------
  // Reduction and hit output
  // -------------------------------------------------------------------------
  logic         record_valid;
  logic [109:0] record_data;
  logic         record_taken;
  logic         reduction_busy;

  chu_reduction u_reduction (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_count(issued_count),
    .issued_close(issued_close),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_empty(alloc_empty),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_taken(record_taken),
    .busy(reduction_busy)
  );

  chu_hit_output u_hit_output (
    .clk(clk),
    .rst(core_rst),
    .port_block(core_block[2]),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_taken(record_taken),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .rays_done(rays_done),
    .hits_done(hits_done)
  );

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  logic [7:0] culled_pulse;
  logic [7:0] refined_pulse;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      culled_pulse <= '0;
      refined_pulse <= '0;
      culled_count <= '0;
      refined_count <= '0;
    end else begin
      culled_pulse <= cnt_culled;
      refined_pulse <= cnt_refined;
      culled_count <= 4'($countones(culled_pulse));
      refined_count <= 4'($countones(refined_pulse));
    end
  end

  // Idle for configuration writes
  // Records that wait for hit_ready do not hold a write back. A ray beat
  // taken in the last cycle counts through the ray port register.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_quiet <= 1'b0;
    end else begin
      core_quiet <= ~(ray_input_busy | issue_busy | crossbar_busy | reduction_busy | fill_busy | strand_open);
    end
  end

  assign core_idle = core_quiet & ~ray_port_busy;

endmodule
