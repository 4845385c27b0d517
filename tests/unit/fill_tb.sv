// ---------------------------------------------------------------------------
// fill_tb.sv : unit testbench of the feeder and the eight banks
// ---------------------------------------------------------------------------
module fill_tb;


  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int READ_LATENCY = 3;
  localparam int STALL_LIMIT = 200000;

  typedef struct {
    int          bank;
    int          row;
    logic [255:0] data;
    bit          known;
    longint      due;
  } read_t;

  typedef struct {
    int          bank;
    int          row;
    logic [247:0] data;
  } write_t;

  // ------------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  logic port_block = 1'b1;
  logic rst = 1'b1;
  longint cycle = 0;

  // The reset synchronizer raises the internal reset one cycle after the port block
  always @(posedge clk) begin
    rst <= port_block;
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [511:0] fill_data = '0;
  logic         fill_first = 1'b0;
  logic         fill_last = 1'b0;
  logic [2:0]   fill_start = '0;
  logic [2:0]   fill_count = '0;
  logic [10:0]  fill_base = '0;
  logic [1:0]   bank_map = 2'd0;
  logic         config_pending = 1'b0;
  logic         candidates_busy = 1'b0;
  logic         fill_busy;
  logic         strand_open;
  logic [BANKS-1:0]        wr_valid;
  logic [BANKS-1:0][7:0]   wr_row;
  logic [BANKS-1:0][247:0] wr_data;
  logic [BANKS-1:0]        rd_valid = '0;
  logic [BANKS-1:0][7:0]   rd_row = '0;
  logic [BANKS-1:0]        rd_data_valid;
  logic [BANKS-1:0][255:0] rd_data;

  chu_feeder u_feeder (
    .clk(clk),
    .rst(rst),
    .port_block(port_block),
    .scan_en(1'b0),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_first(fill_first),
    .fill_last(fill_last),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .fill_base(fill_base),
    .bank_map(bank_map),
    .config_pending(config_pending),
    .candidates_busy(candidates_busy),
    .fill_busy(fill_busy),
    .strand_open(strand_open),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    chu_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .wr_valid(wr_valid[bank]),
      .wr_row(wr_row[bank]),
      .wr_data(wr_data[bank]),
      .rd_valid(rd_valid[bank]),
      .rd_row(rd_row[bank]),
      .rd_data_valid(rd_data_valid[bank]),
      .rd_data(rd_data[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Expected SRAM contents
  // ------------------------------------------------------------------------
  // A write carries the 248-bit stored segment, and the bank pads it with
  // zeros to the 256 bits that a read returns.
  logic [255:0] expected [BANKS][ROWS];
  bit           known [BANKS][ROWS];
  int           recent_bank [$];
  int           recent_row [$];
  int           recent_count [$];
  int           failures = 0;
  longint       compared = 0;
  longint       beats_taken = 0;
  longint       writes_expected = 0;
  longint       discarded_checks = 0;
  longint       random_reads = 0;
  longint       early_reads = 0;
  longint       candidate_waits = 0;
  longint       fill_waits = 0;
  longint       last_progress = 0;
  longint       offered_cycles = 0;
  longint       taken_cycles = 0;
  longint       serial_offered_cycles = 0;
  bit           beat_serial_mode = 1'b0;
  bit           new_group = 1'b0;
  write_t       due_writes [$];
  int           due_group [$];
  bit           due_serial [$];
  longint       writes_seen = 0;
  longint       writes_dropped = 0;
  longint       serial_writes = 0;
  longint       amount_default [8];
  longint       amount_serial [8];
  longint       segment_counts [9];

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (failures > 20) begin
      $fatal(1, "fill_tb: too many failures");
    end
  endtask

  // ------------------------------------------------------------------------
  // Port and protocol monitor
  // ------------------------------------------------------------------------
  // Inputs change 100 ps after the rising edge and everything is sampled at
  // the falling edge, where the design's outputs have settled.
  logic previous_candidates_busy = 1'b0;
  logic previous_fill_busy = 1'b0;
  logic previous_config_pending = 1'b0;

  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({fill_ready, fill_busy, strand_open, wr_valid, rd_data_valid})) begin
      fail("control output unknown after reset");
    end
    if (fill_ready & ~(previous_fill_busy & ~previous_candidates_busy)) begin
      fail("fill_ready without fill_busy and an idle candidate path one cycle before");
    end
    if (fill_ready & (port_block | rst)) begin
      fail("fill_ready during reset");
    end
    if (fill_valid & fill_ready & fill_first & ~strand_open & previous_config_pending) begin
      fail("first beat taken while a configuration write was pending");
    end
    if (fill_valid & ~fill_ready & ~port_block & ~rst & previous_config_pending & ~strand_open & fill_first) begin
      fill_waits++;
    end
    if (fill_valid & ~fill_ready & ~port_block & ~rst & previous_candidates_busy) begin
      candidate_waits++;
    end
    if (fill_valid & ~rst & ~port_block & (bank_map == 2'd0)) begin
      offered_cycles++;
      if (fill_ready) begin
        taken_cycles++;
      end
    end
    if (fill_valid & ~rst & ~port_block & (bank_map != 2'd0)) begin
      serial_offered_cycles++;
    end
    previous_candidates_busy = candidates_busy;
    previous_fill_busy = fill_busy;
    previous_config_pending = config_pending;
  end

  // ------------------------------------------------------------------------
  // Write bus monitor
  // ------------------------------------------------------------------------
  // Under the default mapping all segments of a beat are written in one
  // cycle, under the serial mappings one segment a cycle in index order. A
  // core reset drops whatever has not reached the SRAM input registers.
  logic previous_writes = 1'b0;

  always @(negedge clk) begin
    if (~rst & ((|wr_valid) | previous_writes) & ~fill_busy) begin
      fail("fill_busy low while a segment is on a write bus or at its SRAM inputs");
    end
    previous_writes = ~rst & (|wr_valid);
    if (rst) begin
      writes_dropped += 64'(due_writes.size());
      due_writes.delete();
      due_group.delete();
      due_serial.delete();
    end else if (|wr_valid) begin
      if (due_group.size() == 0) begin
        fail($sformatf("write to banks %08b without an accepted segment", wr_valid));
      end else begin
        int due;
        due = due_serial[0] ? 1 : due_group[0];
        if ($countones(wr_valid) != due) begin
          fail($sformatf("write to banks %08b, %0d segments due", wr_valid, due));
        end
        for (int k = 0; k < due; k++) begin
          write_t entry;
          entry = due_writes.pop_front();
          writes_seen++;
          if (due_serial[0]) begin
            serial_writes++;
          end
          if (!wr_valid[entry.bank]) begin
            fail($sformatf("bank %0d row %0d not written", entry.bank, entry.row));
          end else if (wr_row[entry.bank] !== 8'(entry.row)) begin
            fail($sformatf("bank %0d written at row %0d, expected %0d", entry.bank, wr_row[entry.bank], entry.row));
          end else if (wr_data[entry.bank] !== entry.data) begin
            fail($sformatf("bank %0d row %0d written %062x, expected %062x", entry.bank, entry.row,
                           wr_data[entry.bank], entry.data));
          end
        end
        due_group[0] -= due;
        if (due_group[0] <= 0) begin
          void'(due_group.pop_front());
          void'(due_serial.pop_front());
        end
      end
    end
  end

  // Coverage of the rotation
  // Every rotation amount under both kinds of mapping, and beats of one to
  // eight segments under the default mapping.
  always @(negedge clk) begin
    if (~rst & u_feeder.bezier_valid & (|u_feeder.bezier_mask)) begin
      if (u_feeder.bezier_serial) begin
        amount_serial[u_feeder.bezier_amount]++;
      end else begin
        amount_default[u_feeder.bezier_amount]++;
        segment_counts[$countones(u_feeder.bezier_mask)]++;
      end
    end
  end

  task automatic check_coverage();
    for (int amount = 0; amount < 8; amount++) begin
      if (amount_default[amount] == 0) begin
        fail($sformatf("no beat rotated by %0d under the default mapping", amount));
      end
      if (amount_serial[amount] == 0) begin
        fail($sformatf("no segment rotated by %0d under a serial mapping", amount));
      end
    end
    for (int count = 1; count <= 8; count++) begin
      if (segment_counts[count] == 0) begin
        fail($sformatf("no beat of %0d segments under the default mapping", count));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Candidate path model
  // ------------------------------------------------------------------------
  // Registered like the issue logic: ready for a candidate beat follows
  // fill_busy with one cycle of delay, and candidates_busy covers the ready
  // flag, the queue and the read requests.
  read_t   queue [$];
  read_t   outstanding [BANKS][$];
  read_t   batch [$];
  bit      want = 1'b0;
  bit      candidate_ready = 1'b0;
  bit      check_request = 1'b0;
  bit      check_active = 1'b0;
  bit      check_done = 1'b0;
  bit      traffic_enable = 1'b0;
  bit      steady = 1'b0;
  logic    sampled_fill_busy;
  logic    earlier_fill_busy;
  logic    sampled_rst;

  // Steady stream
  // With +steady the default mapping must take a beat every cycle once a
  // stream has started.
  bit streaming = 1'b0;

  always @(negedge clk) begin
    if (steady & streaming & fill_valid & ~fill_ready & (bank_map == 2'd0) & ~config_pending) begin
      fail("fill port stalled in a steady stream");
    end
    streaming = fill_valid & fill_ready & ~rst & ~port_block;
  end

  always @(negedge clk) begin
    earlier_fill_busy = sampled_fill_busy;
    sampled_fill_busy = fill_busy;
    sampled_rst = rst | port_block;
  end

  function automatic bit candidate_idle();
    int count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      count += outstanding[bank].size();
    end
    return (queue.size() == 0) && (count == 0) && ~candidate_ready && ~want;
  endfunction

  task automatic random_batch();
    int size = $urandom_range(1, 6);
    batch.delete();
    for (int tries = 0; tries < 64 && batch.size() < size; tries++) begin
      int bank = $urandom_range(0, BANKS - 1);
      int row = $urandom_range(0, ROWS - 1);
      if (known[bank][row]) begin
        read_t entry;
        entry.bank = bank;
        entry.row = row;
        batch.push_back(entry);
      end
    end
  endtask

  task automatic full_batch();
    batch.delete();
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (known[bank][row]) begin
          read_t entry;
          entry.bank = bank;
          entry.row = row;
          batch.push_back(entry);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    logic [BANKS-1:0] issue_valid;
    logic [BANKS-1:0][7:0] issue_row;
    int issued;
    bit taken;

    issue_valid = '0;
    issue_row = '0;
    if (sampled_rst) begin
      queue.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        outstanding[bank].delete();
      end
      want = 1'b0;
      candidate_ready = 1'b0;
      check_active = 1'b0;
    end else begin
      // Acceptance of one candidate batch
      if (candidate_ready & want) begin
        foreach (batch[k]) begin
          read_t entry;
          entry = batch[k];
          entry.data = expected[entry.bank][entry.row];
          entry.known = known[entry.bank][entry.row];
          queue.push_back(entry);
        end
        want = 1'b0;
      end

      // Up to four reads a cycle from distinct banks, in queue order
      issued = 0;
      while (queue.size() > 0 && issued < 4 && ~issue_valid[queue[0].bank] && $urandom_range(0, 9) < 8) begin
        read_t entry;
        entry = queue.pop_front();
        issue_valid[entry.bank] = 1'b1;
        issue_row[entry.bank] = 8'(entry.row);
        entry.due = cycle + 64'(1 + READ_LATENCY);
        outstanding[entry.bank].push_back(entry);
        issued++;
      end

      // A read in the first cycle that the fill contract allows, one cycle
      // after fill_busy falls
      if (traffic_enable & earlier_fill_busy & ~sampled_fill_busy & ($urandom_range(0, 1) == 0)) begin
        random_batch();
        if (batch.size() > 0 && ~issue_valid[batch[0].bank]) begin
          read_t entry;
          entry = batch[0];
          entry.data = expected[entry.bank][entry.row];
          entry.known = known[entry.bank][entry.row];
          entry.due = cycle + 64'(1 + READ_LATENCY);
          issue_valid[entry.bank] = 1'b1;
          issue_row[entry.bank] = 8'(entry.row);
          outstanding[entry.bank].push_back(entry);
          early_reads++;
        end
      end

      // New work
      if (check_request & ~check_active & candidate_idle()) begin
        full_batch();
        want = 1'b1;
        check_active = 1'b1;
      end else if (check_active & candidate_idle()) begin
        check_active = 1'b0;
        check_done = 1'b1;
      end else if (traffic_enable & ~check_request & ~want & ($urandom_range(0, 99) < 10)) begin
        random_batch();
        if (batch.size() > 0) begin
          want = 1'b1;
          random_reads += 64'(batch.size());
        end
      end

      candidate_ready = want & ~sampled_fill_busy;
    end

    taken = candidate_ready | (queue.size() > 0) | (|issue_valid);
    #0.1;
    rd_valid = issue_valid;
    rd_row = issue_row;
    candidates_busy = taken;
  end

  // Read data check
  always @(negedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rd_data_valid[bank] & ~rst) begin
        if (outstanding[bank].size() == 0) begin
          fail($sformatf("bank %0d returned data without a read", bank));
        end else begin
          read_t entry;
          entry = outstanding[bank].pop_front();
          if (entry.due != cycle) begin
            fail($sformatf("bank %0d row %0d returned at cycle %0d, due %0d", bank, entry.row, cycle, entry.due));
          end
          if (entry.known) begin
            compared++;
            if (rd_data[bank] !== entry.data) begin
              fail($sformatf("bank %0d row %0d read %064x, expected %064x", bank, entry.row, rd_data[bank], entry.data));
            end
          end
        end
      end
      if (outstanding[bank].size() > 0 && outstanding[bank][0].due < cycle) begin
        fail($sformatf("bank %0d row %0d never returned", bank, outstanding[bank][0].row));
        void'(outstanding[bank].pop_front());
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration writes
  // ------------------------------------------------------------------------
  // A write applies at the edge after a cycle in which the core was idle.
  bit       map_pending = 1'b0;
  logic [1:0] pending_map = 2'd0;
  bit       idle_sampled = 1'b0;

  always @(negedge clk) begin
    idle_sampled = ~fill_busy & ~strand_open & candidate_idle() & ~rst & ~port_block;
  end

  always @(posedge clk) begin
    if (config_pending & map_pending & idle_sampled & ~port_block) begin
      #0.1;
      bank_map = pending_map;
      config_pending = 1'b0;
      map_pending = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Stream driver
  // ------------------------------------------------------------------------
  task automatic drive_edge();
    @(posedge clk);
    #0.1;
  endtask

  // Every accepted segment must have been written once the fill drains
  task automatic check_drained();
    if (due_writes.size() != 0) begin
      fail($sformatf("%0d segment writes never reached the banks", due_writes.size()));
      due_writes.delete();
      due_group.delete();
      due_serial.delete();
    end
  endtask

  task automatic core_reset(input int wait_drain, input int cycles);
    if (wait_drain != 0) begin
      do begin
        @(negedge clk);
      end while (fill_busy);
      drive_edge();
      check_drained();
    end else begin
      // Segments of the last beats may still be in flight
      for (int k = 0; k < recent_bank.size(); k++) begin
        known[recent_bank[k]][recent_row[k]] = 1'b0;
      end
    end
    port_block = 1'b1;
    config_pending = 1'b0;
    map_pending = 1'b0;
    bank_map = 2'd0;
    fork
      begin
        repeat (cycles) drive_edge();
        port_block = 1'b0;
      end
    join_none
  endtask

  task automatic send_beat(input string line);
    int first;
    int last;
    int start;
    int count;
    int base;
    logic [511:0] data;
    if ($sscanf(line, "B %d %d %d %d %d %h", first, last, start, count, base, data) != 6) begin
      $fatal(1, "fill_tb: bad line %s", line);
    end
    if (~steady && $urandom_range(0, 99) < 10) begin
      repeat ($urandom_range(1, 3)) drive_edge();
    end
    fill_valid = 1'b1;
    fill_first = first[0];
    fill_last = last[0];
    fill_start = start[2:0];
    fill_count = count[2:0];
    fill_base = base[10:0];
    fill_data = data;
    do begin
      @(negedge clk);
      if (cycle - last_progress > 64'(STALL_LIMIT)) begin
        $fatal(1, "fill_tb: fill port stalled");
      end
    end while (~fill_ready);
    drive_edge();
    fill_valid = 1'b0;
    fill_data = {16{32'hdead_beef}};
    beats_taken++;
    last_progress = cycle;
    beat_serial_mode = (bank_map == 2'd1) || (bank_map == 2'd2);
    new_group = 1'b1;
    recent_count.push_back(0);
    if (recent_count.size() > 8) begin
      repeat (recent_count[0]) begin
        void'(recent_bank.pop_front());
        void'(recent_row.pop_front());
      end
      void'(recent_count.pop_front());
    end
  endtask

  task automatic record_write(input string line);
    int bank;
    int row;
    logic [255:0] data;
    if ($sscanf(line, "W %d %d %h", bank, row, data) != 3) begin
      $fatal(1, "fill_tb: bad line %s", line);
    end
    if (data[255:248] != 8'd0) begin
      $fatal(1, "fill_tb: stored word wider than 248 bits in %s", line);
    end
    expected[bank][row] = data;
    known[bank][row] = 1'b1;
    writes_expected++;
    due_writes.push_back('{bank, row, data[247:0]});
    if (new_group) begin
      due_group.push_back(0);
      due_serial.push_back(beat_serial_mode);
      new_group = 1'b0;
    end
    due_group[due_group.size() - 1]++;
    recent_bank.push_back(bank);
    recent_row.push_back(row);
    recent_count[recent_count.size() - 1]++;
  endtask

  task automatic read_back();
    do begin
      @(negedge clk);
    end while (fill_busy | map_pending);
    check_drained();
    check_request = 1'b1;
    while (~check_done) begin
      drive_edge();
    end
    check_request = 1'b0;
    check_done = 1'b0;
    last_progress = cycle;
  endtask

  initial begin
    string path;
    string line;
    int file;
    int value;
    int cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "fill_tb: +vectors=FILE is required");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fill_tb: cannot open %s", path);
    end

    repeat (4) drive_edge();
    port_block = 1'b0;
    repeat (3) drive_edge();
    // +steady drops the random gaps and candidate traffic, to measure the rate
    steady = $test$plusargs("steady");
    traffic_enable = ~steady;

    while ($fgets(line, file) > 0) begin
      case (line[0])
        "B": send_beat(line);
        "W": record_write(line);
        "C": config_pending = 1'b1;
        "M": begin
          while (map_pending) drive_edge();
          void'($sscanf(line, "M %d", value));
          pending_map = value[1:0];
          map_pending = 1'b1;
          config_pending = 1'b1;
        end
        "R": begin
          void'($sscanf(line, "R %d %d", value, cycles));
          core_reset(value, cycles);
          // The next beat is offered while the reset is still asserted
        end
        "S": begin
          void'($sscanf(line, "S %d", value));
          steady = value[0];
          traffic_enable = ~steady;
        end
        "K": read_back();
        "G": begin
          void'($sscanf(line, "G %d", cycles));
          repeat (cycles) drive_edge();
        end
        default: $fatal(1, "fill_tb: bad line %s", line);
      endcase
    end
    $fclose(file);

    repeat (10) drive_edge();
    check_drained();
    if (!steady) begin
      check_coverage();
    end
    $display("fill_tb: %0d beats, %0d segment writes, %0d reads compared (%0d during traffic, %0d right after a fill)",
             beats_taken, writes_expected, compared, random_reads, early_reads);
    $display("fill_tb: %0d writes compared on the write buses (%0d serial), %0d dropped by a core reset",
             writes_seen, serial_writes, writes_dropped);
    $display("fill_tb: fill port held %0d cycles by candidates and %0d cycles by a pending write", candidate_waits, fill_waits);
    $display("fill_tb: default mapping, %0d beats taken in %0d cycles of fill_valid", taken_cycles, offered_cycles);
    $display("fill_tb: serial mappings, %0d segments written in %0d cycles of fill_valid", serial_writes, serial_offered_cycles);
    $display("%0d passed, %0d failed", compared + writes_seen, failures);
    if (failures != 0) begin
      $fatal(1, "fill_tb: FAILED");
    end
    $finish;
  end

endmodule
