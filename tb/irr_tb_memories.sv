// SRAM access schedule monitor (included in camaqua_irr_tb)

  // The models report every access they sample on a clk edge. The monitor holds them to the
  // access schedule of the specification, counted from the start of the last core reset.
  localparam int QUIET_AFTER_ASSERT = 4;

  longint unsigned schedule_checked = 0;

  function automatic bit name_has(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // address of column c in profile n
  function automatic int column_address(input longint unsigned profile, input int column);
    return profile[0] ? 1023 - column : column;
  endfunction

  task automatic check_column_write(input int slot, input longint unsigned index, input int address);
    longint unsigned profile = index / 1024;
    int column = int'(index % 1024);
    if (address != column_address(profile, column))
      fail($sformatf("%s: write %0d after the core reset at address %0d, expected %0d (profile %0d column %0d)",
                     irr_sram_trace::names[slot], index, address, column_address(profile, column), profile,
                     column));
  endtask

  // Traceback of profile n reads columns 1023 down to 0 of the row SRAMs, and 1022 down to 0 of the
  // survivor SRAM, whose column 1023 comes from the trellis. The data must be there: written by
  // profile n and not yet replaced by profile n+1, which writes column 1023 - c at that address.
  task automatic check_column_read(input int slot, input bit survivor, input longint unsigned index,
                                   input int address, input longint unsigned written);
    int columns = survivor ? 1023 : 1024;
    longint unsigned profile = index / longint'(columns);
    int column = columns - 1 - int'(index % longint'(columns));
    longint unsigned own_write = profile * 1024 + longint'(column);
    longint unsigned next_write = (profile + 1) * 1024 + longint'(1023 - column);
    string name = irr_sram_trace::names[slot];
    if (address != column_address(profile, column))
      fail($sformatf("%s: read %0d after the core reset at address %0d, expected %0d (profile %0d column %0d)",
                     name, index, address, column_address(profile, column), profile, column));
    if (written <= own_write)
      fail($sformatf("%s: column %0d of profile %0d read at address %0d before it was written", name, column,
                     profile, address));
    if (written > next_write)
      fail($sformatf("%s: column %0d of profile %0d read at address %0d after profile %0d wrote it", name,
                     column, profile, address, profile + 1));
  endtask

  // Traceback of profile n writes its points into history buffer n mod 2, columns 1023 down to
  // 0, two columns to a word through the byte mask. Profile n reads the buffer n mod 2 in word
  // order when it is scored with history. A buffer is either written or read, never both at once.
  task automatic check_history_write(input int slot, input longint unsigned index, input int address,
                                     input logic [3:0] mask, input longint unsigned reads_done);
    int column = 1023 - int'(index % 1024);
    logic [3:0] wanted = column[0] ? 4'b1100 : 4'b0011;
    string name = irr_sram_trace::names[slot];
    if (address != column / 2 || mask !== wanted)
      fail($sformatf("%s: write %0d after the core reset at word %0d mask %b, expected word %0d mask %b (column %0d)",
                     name, index, address, mask, column / 2, wanted, column));
    if (reads_done % 512 != 0)
      fail($sformatf("%s: written at word %0d while a profile reads it", name, address));
  endtask

  task automatic check_history_read(input int slot, input longint unsigned index, input int address,
                                    input longint unsigned writes_done);
    string name = irr_sram_trace::names[slot];
    if (address != int'(index % 512))
      fail($sformatf("%s: read %0d after the core reset at word %0d, expected %0d", name, index, address,
                     index % 512));
    if (writes_done < 1024 || writes_done % 1024 != 0)
      fail($sformatf("%s: word %0d read with %0d columns of the buffer written since the core reset", name, address,
                     writes_done));
  endtask

  initial begin : memory_monitor
    int slots;
    bit armed;
    bit quiet;
    longint unsigned quiet_from;
    longint unsigned quiet_until;
    int assert_resets;
    longint unsigned base_reads [irr_sram_trace::SLOTS];
    longint unsigned base_writes [irr_sram_trace::SLOTS];
    longint unsigned seen_reads [irr_sram_trace::SLOTS];
    longint unsigned seen_writes [irr_sram_trace::SLOTS];
    bit survivor [irr_sram_trace::SLOTS];
    longint unsigned reads;
    longint unsigned writes;
    armed = 1'b0;
    quiet = 1'b0;
    quiet_from = 0;
    quiet_until = 0;
    assert_resets = 0;
    next_cycle();
    slots = irr_sram_trace::macros;
    if (slots != 9)
      fail($sformatf("%0d SRAM models report their accesses, 9 expected", slots));
    for (int slot = 0; slot < slots; slot++) begin
      survivor[slot] = name_has(irr_sram_trace::names[slot], "u_surv_sram");
      seen_reads[slot] = irr_sram_trace::reads[slot];
      seen_writes[slot] = irr_sram_trace::writes[slot];
    end
    forever begin
      next_cycle();
      settle();

      // a new core reset restarts the schedule from its fourth edge
      if (assert_resets != core_reset_count) begin
        assert_resets = core_reset_count;
        quiet = 1'b1;
        quiet_from = core_assert_edge + QUIET_AFTER_ASSERT;
        quiet_until = 0;
      end

      // The counts include the accesses sampled on edge edge_count.
      for (int slot = 0; slot < slots; slot++) begin
        reads = irr_sram_trace::reads[slot];
        writes = irr_sram_trace::writes[slot];
        if (reads > seen_reads[slot] + 1 || writes > seen_writes[slot] + 1)
          fail($sformatf("%s: more than one access of a port on one edge", irr_sram_trace::names[slot]));
        if (quiet && edge_count >= quiet_from && writes != seen_writes[slot])
          fail($sformatf("%s written at address %0d on edge %0d, %0d edges after a core reset asserted and before a column was taken",
                         irr_sram_trace::names[slot], irr_sram_trace::write_address[slot], edge_count,
                         edge_count - core_assert_edge));
        if (quiet && edge_count >= quiet_from && reads != seen_reads[slot])
          fail($sformatf("%s read at address %0d on edge %0d, %0d edges after a core reset asserted and before a column was taken",
                         irr_sram_trace::names[slot], irr_sram_trace::read_address[slot], edge_count,
                         edge_count - core_assert_edge));
        if (armed && !quiet) begin
          if (irr_sram_trace::words[slot] == 1024) begin
            if (writes != seen_writes[slot])
              check_column_write(slot, seen_writes[slot] - base_writes[slot], irr_sram_trace::write_address[slot]);
            if (reads != seen_reads[slot])
              check_column_read(slot, survivor[slot], seen_reads[slot] - base_reads[slot],
                                irr_sram_trace::read_address[slot], writes - base_writes[slot]);
          end
          else begin
            if (writes != seen_writes[slot])
              check_history_write(slot, seen_writes[slot] - base_writes[slot], irr_sram_trace::write_address[slot],
                                  irr_sram_trace::write_mask[slot], reads - base_reads[slot]);
            if (reads != seen_reads[slot])
              check_history_read(slot, seen_reads[slot] - base_reads[slot], irr_sram_trace::read_address[slot],
                                 writes - base_writes[slot]);
          end
          schedule_checked += longint'(reads - seen_reads[slot]) + longint'(writes - seen_writes[slot]);
        end
        seen_reads[slot] = reads;
        seen_writes[slot] = writes;
      end

      // The schedule starts again from the quiet edges, and ends them with the edge that takes
      // the first start beat.
      if (quiet && edge_count + 1 == quiet_from) begin
        for (int slot = 0; slot < slots; slot++) begin
          base_reads[slot] = irr_sram_trace::reads[slot];
          base_writes[slot] = irr_sram_trace::writes[slot];
        end
        armed = 1'b1;
      end
      if (quiet && quiet_until != 0 && edge_count >= quiet_until)
        quiet = 1'b0;
      if (quiet && rst_n && !core_quiet() && cand_valid && cand_ready && cand_data[106] &&
          cand_data[105:96] == 10'd0 && !cand_data[107])
        quiet_until = edge_count + 1;
    end
  end
