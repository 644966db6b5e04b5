// Refresh, refresh management and urgency of subchannel_scheduler under row hits, resets of clk and PHY pauses
module partition_refresh_tb;
  parameter int QUEUE_DEPTH = subchannel_pkg::QUEUE_DEPTH;

  // Reset values of the registers that the checks use
  localparam int T_RP = 17;
  localparam int T_RTP = 8;
  localparam int T_WRPRE = 51;
  localparam int AGE_LIMIT = 1024;
  localparam int SERVICE_BOUND = AGE_LIMIT + 200;
  localparam int REFRESH_INTERVAL = 1024;
  localparam int RANK_CAP = 3 * QUEUE_DEPTH / 4;
  localparam int NEVER = -100000;

  // Word offsets of the registers written here
  localparam logic [5:0] ADDR_T_RAS = 6'h02;
  localparam logic [5:0] ADDR_T_RFC = 6'h0E;
  localparam logic [5:0] ADDR_T_RFCSB = 6'h0F;
  localparam logic [5:0] ADDR_RAAIMT = 6'h12;
  localparam logic [5:0] ADDR_RAAMMT = 6'h13;
  localparam logic [5:0] ADDR_WR_HIGH = 6'h14;
  localparam logic [5:0] ADDR_WR_LOW = 6'h15;

  logic          clk;
  logic          rst_n;
  logic          req_valid;
  logic          req_write;
  logic          req_rank;
  logic [2:0]    req_bank_group;
  logic [1:0]    req_bank;
  logic [17:0]   req_row;
  logic [5:0]    req_column;
  logic          req_port;
  logic [7:0]    req_slot;
  logic [3:0]    req_qos;
  logic          req_wbeat;
  logic [255:0]  req_wdata;
  logic [31:0]   req_wstrb;
  logic          ret_rd_issue;
  logic          ret_rd_rank;
  logic          ret_rd_port;
  logic [7:0]    ret_rd_slot;
  logic          ret_wr_free;
  logic          ret_wr_free_rank;
  logic          ret_wr_merge;
  logic          ret_wr_merge_rank;
  logic          ret_ready;
  logic          ret_idle;
  logic          reg_valid;
  logic          reg_write;
  logic [5:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ready;
  logic [31:0]   reg_rdata;
  logic [1:0]    ref_due;
  logic [55:0]   dfi_address;
  logic [7:0]    dfi_cs_n;
  logic          dfi_wrdata_en;
  logic [255:0]  dfi_wrdata;
  logic [31:0]   dfi_wrdata_mask;
  logic          dfi_rddata_en;
  logic [8:0]    dfi_rddata_handle;
  logic          dfi_init_complete;
  logic [15:0]   scan_out;
  logic          mbist_done;
  logic [3:0]    mbist_fail;

  subchannel_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_rank          (req_rank),
    .req_bank_group    (req_bank_group),
    .req_bank          (req_bank),
    .req_row           (req_row),
    .req_column        (req_column),
    .req_port          (req_port),
    .req_slot          (req_slot),
    .req_qos           (req_qos),
    .req_wbeat         (req_wbeat),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .ret_rd_issue      (ret_rd_issue),
    .ret_rd_rank       (ret_rd_rank),
    .ret_rd_port       (ret_rd_port),
    .ret_rd_slot       (ret_rd_slot),
    .ret_wr_free       (ret_wr_free),
    .ret_wr_free_rank  (ret_wr_free_rank),
    .ret_wr_merge      (ret_wr_merge),
    .ret_wr_merge_rank (ret_wr_merge_rank),
    .ret_ready         (ret_ready),
    .ret_idle          (ret_idle),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .ref_due           (ref_due),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_handle (dfi_rddata_handle),
    .dfi_init_complete (dfi_init_complete),
    .scan_in           (16'd0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_out          (scan_out),
    .mbist_run         (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  initial clk = 1'b0;
  always #476 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  string round = "start-up";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at cycle %0d (%s): %s", cycle, round, what);
      end
    end
  endfunction

  function automatic int bank_index(logic rank, logic [2:0] group, logic [1:0] bank);
    return int'({rank, group, bank});
  endfunction

  function automatic int line_key(logic rank, logic [2:0] group, logic [1:0] bank, logic [17:0] row,
                                  logic [5:0] column);
    return int'({rank, group, bank, row[9:0], column});
  endfunction

  // Outstanding requests: reads by tracker slot, writes by line
  bit  read_outstanding [256];
  int  read_arrival [256];
  int  read_key [256];
  int  write_arrival [int];
  int  rank_reads [2];
  int  rank_writes [2];
  int  read_credits;
  int  write_credits;
  int  longest_wait;
  int  answered;

  // The rule for the round: every request served within SERVICE_BOUND, or only the
  // read in watch_slot
  bit  bound_all;
  int  watch_slot;
  int  watch_waited;

  // Column commands to the bank of an urgent request from requests that arrived after
  // it, counted from URGENT_SLACK cycles after its arrival until it is served. The
  // slack covers commands that were already picked when it arrived.
  localparam int URGENT_SLACK = 4;
  int  urgent_bank;
  int  urgent_arrival;
  int  younger_columns;
  int  first_younger;

  function automatic void clear_requests();
    for (int slot = 0; slot < 256; slot++) begin
      read_outstanding[slot] = 1'b0;
    end
    write_arrival.delete();
    rank_reads = '{0, 0};
    rank_writes = '{0, 0};
    read_credits = QUEUE_DEPTH;
    write_credits = QUEUE_DEPTH;
    longest_wait = 0;
    answered = 0;
    watch_slot = -1;
    watch_waited = -1;
    bound_all = 1'b0;
    urgent_bank = -1;
  endfunction

  function automatic void note_column(int b, int arrival);
    if (urgent_bank == b && watch_waited < 0 && cycle > urgent_arrival + URGENT_SLACK && arrival > urgent_arrival) begin
      younger_columns++;
      if (first_younger < 0) begin
        first_younger = cycle;
      end
    end
  endfunction

  function automatic void served(int arrival, bit watched);
    int waited;
    waited = cycle - arrival;
    answered++;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    // The watched read's slot is taken again once it has been served
    if (watched && watch_waited < 0) begin
      watch_waited = waited;
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = write_arrival.size();
    for (int slot = 0; slot < 256; slot++) begin
      count += int'(read_outstanding[slot]);
    end
    return count;
  endfunction

  // DRAM view: banks, activation counts, the refresh account and the REFsb bank index.
  // The DRAM is not reset with rst_n, and a pause of dfi_init_complete leaves it as it
  // is. All of this restarts only when the PHY initialises the DRAM, which it does in a
  // cycle where both rst_n and dfi_init_complete are 0.
  bit  bank_is_open [64];
  int  bank_row [64];
  int  bank_closed_at [64];
  int  bank_activated_at [64];
  int  bank_written_at [64];
  int  bank_refreshed_at [64];
  int  rank_refreshed_at [2];
  int  activations [64];
  int  raaimt;
  int  raammt;
  int  t_ras;
  int  t_rfc;
  int  t_rfcsb;
  int  next_refresh_bank [2];
  int  dues_sent [2];
  int  quarters_refreshed [2];
  int  highest_debt [2];
  int  lowest_debt [2];
  int  refresh_commands [string];

  // Pulses count against the debt limit eight cycles after they are sent, for the
  // scheduler's input and output registers.
  localparam int DUE_SLACK = 8;
  int due_history [2][$];

  function automatic void reset_parameters();
    raaimt = 32;
    raammt = 96;
    t_ras = 34;
    t_rfc = 310;
    t_rfcsb = 137;
  endfunction

  function automatic void restart_refresh_account();
    for (int r = 0; r < 2; r++) begin
      dues_sent[r] = 0;
      quarters_refreshed[r] = 0;
      highest_debt[r] = 0;
      lowest_debt[r] = 0;
      next_refresh_bank[r] = 0;
      due_history[r].delete();
    end
  endfunction

  // Every bank closed and the refresh state afresh
  function automatic void initialise_dram();
    for (int b = 0; b < 64; b++) begin
      bank_is_open[b] = 1'b0;
      activations[b] = 0;
    end
    restart_refresh_account();
  endfunction

  initial begin
    for (int b = 0; b < 64; b++) begin
      bank_is_open[b] = 1'b0;
      bank_row[b] = 0;
      bank_closed_at[b] = NEVER;
      bank_activated_at[b] = NEVER;
      bank_written_at[b] = NEVER;
      bank_refreshed_at[b] = NEVER;
      activations[b] = 0;
    end
    rank_refreshed_at = '{NEVER, NEVER};
    restart_refresh_account();
    clear_requests();
    reset_parameters();
  end

  function automatic void count_refresh(string name);
    refresh_commands[name] = refresh_commands.exists(name) ? refresh_commands[name] + 1 : 1;
  endfunction

  function automatic void reduce_activations(int b);
    activations[b] = activations[b] > raaimt ? activations[b] - raaimt : 0;
  endfunction

  function automatic void refresh_closed(int b, string name);
    check(!bank_is_open[b], $sformatf("%s with rank %0d BG %0d BA %0d open", name, b / 32, (b / 4) % 8, b % 4));
    check(cycle - bank_closed_at[b] >= T_RP, $sformatf("%s within T_RP of the close of rank %0d BG %0d BA %0d",
                                                       name, b / 32, (b / 4) % 8, b % 4));
  endfunction

  // dfi_init_complete of this cycle (bit 0) and the three before
  logic [3:0] init_seen = '0;

  always @(posedge clk) begin : dram
    logic [13:0] phase0;
    logic [13:0] phase1;
    logic [4:0]  opcode;
    int          rank;
    int          group;
    int          bank;
    int          b;
    int          debt;

    if (!rst_n && !dfi_init_complete) begin
      initialise_dram();
    end
    init_seen = {init_seen[2:0], dfi_init_complete};

    for (int r = 0; r < 2; r++) begin
      if (ref_due[r]) begin
        dues_sent[r]++;
        due_history[r].push_back(cycle);
      end
    end

    phase0 = dfi_address[13:0];
    phase1 = dfi_address[27:14];
    opcode = phase0[4:0];
    bank = int'(phase0[6:5]);
    group = int'(phase0[9:7]);
    // The top's DFI register takes its reset from the same stage as rst_n here, so a
    // command on dfi_ in a cycle with rst_n 0 never reaches the DRAM.
    if (dfi_cs_n[1:0] != 2'b11 && rst_n) begin
      rank = dfi_cs_n[0] ? 1 : 0;
      b = bank_index(1'(rank), 3'(group), 2'(bank));
      check(cycle - rank_refreshed_at[rank] >= t_rfc, "nothing to a rank within T_RFC of its REFab");
      check(init_seen[3], "a command only with dfi_init_complete 1 three cycles before");
      case (opcode)
        5'b00000: begin
          check(!bank_is_open[b], "ACT to a closed bank");
          check(cycle - bank_closed_at[b] >= T_RP, "T_RP before ACT");
          check(cycle - bank_refreshed_at[b] >= t_rfcsb, "T_RFCSB before ACT");
          check(activations[b] < raammt, $sformatf("ACT to rank %0d BG %0d BA %0d with its count %0d at RAAMMT %0d",
                                                   rank, group, bank, activations[b], raammt));
          bank_is_open[b] = 1'b1;
          bank_row[b] = int'({phase1, phase0[13:10]});
          bank_activated_at[b] = cycle;
          bank_written_at[b] = NEVER;
          activations[b]++;
        end
        5'b11101, 5'b01101: begin
          bit write;
          int key;
          write = (opcode == 5'b01101);
          check(bank_is_open[b], "column command to an open bank");
          key = line_key(1'(rank), 3'(group), 2'(bank), 18'(bank_row[b]), phase1[5:0]);
          if (write) begin
            check(ret_wr_free, "ret_wr_free with each WR");
            if (write_arrival.exists(key)) begin
              note_column(b, write_arrival[key]);
              served(write_arrival[key], 1'b0);
              write_arrival.delete(key);
            end
          end else begin
            check(ret_rd_issue && read_outstanding[ret_rd_slot], "ret_rd_issue for an outstanding read with each RD");
            if (ret_rd_issue && read_outstanding[ret_rd_slot]) begin
              check(read_key[ret_rd_slot] == key, "RD goes to the read's line");
              note_column(b, read_arrival[ret_rd_slot]);
              served(read_arrival[ret_rd_slot], int'(ret_rd_slot) == watch_slot);
              read_outstanding[ret_rd_slot] = 1'b0;
            end
          end
          if (write) begin
            bank_written_at[b] = cycle;
          end
          // Auto-precharge closes the bank once RAS, RTP and write recovery have run
          if (!phase1[10]) begin
            bank_is_open[b] = 1'b0;
            bank_closed_at[b] = cycle + T_RTP;
            if (bank_written_at[b] + T_WRPRE > bank_closed_at[b]) begin
              bank_closed_at[b] = bank_written_at[b] + T_WRPRE;
            end
            if (bank_activated_at[b] + t_ras > bank_closed_at[b]) begin
              bank_closed_at[b] = bank_activated_at[b] + t_ras;
            end
          end
        end
        5'b11011: begin
          for (int other = 0; other < 64; other++) begin
            if (other / 32 == rank && (phase0[10] || other == b) && bank_is_open[other]) begin
              bank_is_open[other] = 1'b0;
              bank_closed_at[other] = cycle;
            end
          end
        end
        5'b10011, 5'b10111: begin
          bit all_bank;
          bit reached;
          string name;
          all_bank = (opcode == 5'b10011) && phase0[10];
          name = all_bank ? "REFab" : (opcode == 5'b10011) ? "REFsb" : "RFMsb";
          count_refresh(name);
          reached = 1'b0;
          for (int other = 32 * rank; other < 32 * rank + 32; other++) begin
            if (all_bank || other % 4 == bank) begin
              refresh_closed(other, name);
              reached |= activations[other] >= raaimt;
              reduce_activations(other);
              if (!all_bank) begin
                bank_refreshed_at[other] = cycle;
              end
            end
          end
          if (name == "RFMsb") begin
            check(reached, $sformatf("RFMsb to rank %0d BA %0d, where no bank has reached RAAIMT %0d", rank, bank, raaimt));
          end
          if (name == "REFsb") begin
            check(bank == next_refresh_bank[rank], $sformatf("REFsb to rank %0d BA %0d, where the DRAM expects BA %0d",
                                                             rank, bank, next_refresh_bank[rank]));
            next_refresh_bank[rank] = (bank + 1) % 4;
          end
          if (all_bank) begin
            rank_refreshed_at[rank] = cycle;
            quarters_refreshed[rank] += 4;
          end else if (name == "REFsb") begin
            quarters_refreshed[rank] += 1;
          end
        end
        default: check(1'b0, $sformatf("unknown opcode %b", opcode));
      endcase
    end

    // Debt as the DRAM sees it, held to -8..16 quarters
    for (int r = 0; r < 2; r++) begin
      while (due_history[r].size() > 0 && cycle - due_history[r][0] >= DUE_SLACK) begin
        void'(due_history[r].pop_front());
      end
      debt = 4 * (dues_sent[r] - due_history[r].size()) - quarters_refreshed[r];
      if (debt > highest_debt[r]) begin
        highest_debt[r] = debt;
        check(debt <= 16, $sformatf("rank %0d refresh debt %0d quarters, %0d due pulses and %0d quarters refreshed",
                                    r, debt, dues_sent[r] - due_history[r].size(), quarters_refreshed[r]));
      end
      debt = 4 * dues_sent[r] - quarters_refreshed[r];
      if (debt < lowest_debt[r]) begin
        lowest_debt[r] = debt;
        check(debt >= -8, $sformatf("rank %0d refresh debt %0d quarters, %0d due pulses and %0d quarters refreshed",
                                    r, debt, dues_sent[r], quarters_refreshed[r]));
      end
    end

    // A request that waits past the bound fails once, served or not
    if (rst_n) begin
      for (int slot = 0; slot < 256; slot++) begin
        if (read_outstanding[slot] && cycle - read_arrival[slot] == SERVICE_BOUND + 1 &&
            (bound_all || slot == watch_slot)) begin
          check(1'b0, $sformatf("read in slot %0d to %s not served within AGE_LIMIT + 200 = %0d cycles of cycle %0d",
                                slot, line_name(read_key[slot]), SERVICE_BOUND, read_arrival[slot]));
        end
      end
      foreach (write_arrival[key]) begin
        if (bound_all && cycle - write_arrival[key] == SERVICE_BOUND + 1) begin
          check(1'b0, $sformatf("write to %s not served within AGE_LIMIT + 200 = %0d cycles of cycle %0d",
                                line_name(key), SERVICE_BOUND, write_arrival[key]));
        end
      end
    end
  end

  function automatic string line_name(int key);
    return $sformatf("rank %0d BG %0d BA %0d row %0d column %0d", key[21], key[20:18], key[17:16], key[15:6], key[5:0]);
  endfunction

  // Credits come back with the returns
  always @(posedge clk) begin
    if (rst_n) begin
      if (ret_rd_issue) begin
        read_credits++;
        rank_reads[ret_rd_rank]--;
      end
      if (ret_wr_free) begin
        write_credits++;
        rank_writes[ret_wr_free_rank]--;
      end
      if (ret_wr_merge) begin
        write_credits++;
        rank_writes[ret_wr_merge_rank]--;
      end
    end
  end

  // Refresh-due pulses for rank 0 every REFRESH_INTERVAL cycles from due_origin, and for
  // rank 1 half an interval later while due_both is set
  bit due_on;
  bit due_both;
  int due_origin;

  always @(negedge clk) begin
    ref_due = '0;
    if (due_on && cycle >= due_origin) begin
      ref_due[0] = ((cycle - due_origin) % REFRESH_INTERVAL) == 0;
      ref_due[1] = due_both && ((cycle - due_origin) % REFRESH_INTERVAL) == REFRESH_INTERVAL / 2;
    end
  end

  // Stimulus, driven on the falling edge
  bit          beat_pending;
  logic [31:0] pending_strobe;

  task automatic idle_inputs();
    req_valid = 1'b0;
    req_write = 1'b0;
    req_wbeat = 1'b0;
  endtask

  function automatic bit can_send(bit write, logic rank);
    if (write) begin
      return !req_wbeat && !beat_pending && write_credits > 0 && rank_writes[rank] < RANK_CAP;
    end
    return read_credits > 0 && rank_reads[rank] < RANK_CAP;
  endfunction

  // One header in this cycle; the caller has checked can_send. A write's second beat
  // follows in the next cycle.
  task automatic send(bit write, logic rank, logic [2:0] group, logic [1:0] bank, logic [17:0] row,
                      logic [5:0] column, logic [3:0] qos, output int slot);
    int key;
    key = line_key(rank, group, bank, row, column);
    req_valid = 1'b1;
    req_write = write;
    req_rank = rank;
    req_bank_group = group;
    req_bank = bank;
    req_row = row;
    req_column = column;
    req_qos = qos;
    req_port = 1'b0;
    slot = -1;
    if (write) begin
      req_slot = '0;
      req_wdata = {8{$urandom}};
      req_wstrb = '1;
      write_credits--;
      rank_writes[rank]++;
      if (!write_arrival.exists(key)) begin
        write_arrival[key] = cycle;
      end
      beat_pending = 1'b1;
    end else begin
      for (int candidate = 0; candidate < 256 && slot < 0; candidate++) begin
        if (!read_outstanding[candidate]) begin
          slot = candidate;
        end
      end
      req_slot = 8'(slot);
      read_outstanding[slot] = 1'b1;
      read_arrival[slot] = cycle;
      read_key[slot] = key;
      read_credits--;
      rank_reads[rank]++;
    end
  endtask

  // Start of each cycle's stimulus: the second beat of last cycle's write
  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
    if (beat_pending) begin
      req_wbeat = 1'b1;
      req_wdata = {8{$urandom}};
      req_wstrb = '1;
      beat_pending = 1'b0;
    end
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 20 && !reg_ready; wait_cycle++) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // A lower RAAIMT can bring an RFMsb before the write is done, so the view takes it first
  task automatic set_thresholds(int intermediate, int maximum);
    if (intermediate < raaimt) begin
      raaimt = intermediate;
    end
    register_write(ADDR_RAAIMT, 32'(intermediate));
    register_write(ADDR_RAAMMT, 32'(maximum));
    raaimt = intermediate;
    raammt = maximum;
  endtask

  // rst_n low for a number of cycles. With a new DRAM the PHY initialises it, holding
  // init_complete low through the reset. With a new device the DRAM keeps its state
  // but needs T_RFC 431 (a 32 Gb device), so init_complete stays 1 through the reset
  // and is 0 from 8 cycles after the release until T_RFC has been written and
  // T_RFC + T_WRPRE has passed.
  task automatic clk_reset(int cycles, bit new_dram, bit new_device = 1'b0, bit this_cycle = 1'b0);
    int released;
    if (!this_cycle) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    idle_inputs();
    beat_pending = 1'b0;
    if (new_dram) begin
      dfi_init_complete = 1'b0;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    clear_requests();
    reset_parameters();
    if (new_dram) begin
      repeat (20) @(negedge clk);
      dfi_init_complete = 1'b1;
    end
    if (new_device) begin
      repeat (8) @(negedge clk);
      dfi_init_complete = 1'b0;
      register_write(ADDR_T_RFC, 32'd431);
      t_rfc = 431;
      while (cycle - released < 431 + T_WRPRE + 10) begin
        @(negedge clk);
      end
      dfi_init_complete = 1'b1;
    end
    for (int wait_cycle = 0; wait_cycle < 1000 && !ret_ready; wait_cycle++) begin
      @(negedge clk);
    end
    check(ret_ready, "start-up done after the reset");
  endtask

  task automatic drain(int limit);
    for (int wait_cycle = 0; wait_cycle < limit && (outstanding() > 0 || beat_pending); wait_cycle++) begin
      next_cycle();
    end
    check(outstanding() == 0, $sformatf("every request served, %0d left after %0d cycles", outstanding(), limit));
  endtask

  task automatic start_round(string name);
    round = name;
    answered = 0;
    longest_wait = 0;
  endtask

  task automatic report_round();
    $display("%s: %0d requests answered, longest wait %0d cycles, rank 0 debt %0d to %0d quarters, at cycle %0d",
             round, answered, longest_wait, lowest_debt[0], highest_debt[0], cycle);
  endtask

  // Refresh management against row hits: with RAAIMT 1 the first ACT to BG 7 BA 0
  // asks for an RFMsb of bank index 0, which holds off every ACT to that index. A
  // read to BG 2 BA 0 arriving at cycle 100 must still be served within the bound.
  task automatic management_round();
    int slot;
    int start;
    start_round("refresh management against row hits");
    set_thresholds(1, 4);
    start = cycle;
    while (cycle - start < 4000) begin
      next_cycle();
      if (watch_slot < 0 && cycle - start >= 100) begin
        if (can_send(1'b0, 1'b0)) begin
          send(1'b0, 1'b0, 3'd2, 2'd0, 18'd301, 6'd5, 4'd0, slot);
          watch_slot = slot;
        end
      end else if (can_send(1'b0, 1'b0)) begin
        send(1'b0, 1'b0, 3'd7, 2'd0, 18'd300, 6'($urandom_range(0, 63)), 4'($urandom_range(0, 11)), slot);
      end
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(8000);
    report_round();
    check(watch_slot >= 0, "the read to BG 2 BA 0 was sent");
    check(watch_waited >= 0 && watch_waited <= SERVICE_BOUND,
          $sformatf("read to BG 2 BA 0 served within AGE_LIMIT + 200 = %0d cycles (waited %0d)", SERVICE_BOUND,
                    watch_waited));
  endtask

  // Refresh against row hits: one row of rank 0 BG 0 BA 0, 70% reads, with a due pulse
  // every interval. The open bank of the pressing REFsb's set must close.
  task automatic refresh_round();
    int slot;
    int start;
    start_round("refresh against row hits");
    due_origin = cycle + 1;
    due_on = 1'b1;
    due_both = 1'b0;
    start = cycle;
    while (cycle - start < 6 * REFRESH_INTERVAL + 100) begin
      bit write;
      next_cycle();
      write = $urandom_range(0, 9) < 3;
      if (can_send(write, 1'b0)) begin
        send(write, 1'b0, 3'd0, 2'd0, 18'd310, 6'($urandom_range(0, 63)), 4'($urandom_range(0, 11)), slot);
      end
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    due_on = 1'b0;
    drain(4000);
    report_round();
  endtask

  // Mixed traffic on every bank index with small thresholds. Each request is to a line
  // that no outstanding request uses, and at most eight are outstanding. The round
  // looks for a request left behind for good, not for a slow one: T_RAS 20 and T_RFCSB
  // 40 keep each RFMsb short, and WR_HIGH 1 drains writes at once instead of leaving
  // them to turn urgent by age.
  task automatic mixed_round(int intermediate);
    int slot;
    int start;
    start_round($sformatf("mixed traffic with RAAIMT %0d", intermediate));
    register_write(ADDR_WR_LOW, 32'd0);
    register_write(ADDR_WR_HIGH, 32'd1);
    register_write(ADDR_T_RAS, 32'd20);
    register_write(ADDR_T_RFCSB, 32'd40);
    t_ras = 20;
    t_rfcsb = 40;
    set_thresholds(intermediate, 4);
    bound_all = 1'b1;
    due_origin = cycle + 1;
    due_on = 1'b1;
    due_both = 1'b1;
    start = cycle;
    while (cycle - start < 3000) begin
      bit          write;
      logic        rank;
      logic [2:0]  group;
      logic [1:0]  bank;
      logic [17:0] row;
      logic [5:0]  column;
      int          key;
      next_cycle();
      write = $urandom_range(0, 2) == 0;
      rank = 1'($urandom_range(0, 1));
      group = 3'($urandom_range(0, 7));
      bank = 2'($urandom_range(0, 3));
      row = 18'($urandom_range(0, 2));
      column = 6'($urandom_range(0, 63));
      key = line_key(rank, group, bank, row, column);
      if ($urandom_range(0, 2) == 0 && outstanding() < 8 && can_send(write, rank) && !write_arrival.exists(key)) begin
        bit in_use;
        in_use = 1'b0;
        for (int other = 0; other < 256; other++) begin
          in_use |= read_outstanding[other] && read_key[other] == key;
        end
        if (!in_use) begin
          send(write, rank, group, bank, row, column, 4'($urandom_range(0, 11)), slot);
        end
      end
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(4000);
    due_on = 1'b0;
    report_round();
    bound_all = 1'b0;
  endtask

  // Refresh management in turn: with RAAIMT 1 every ACT makes its bank index due, so
  // row misses to indexes 0 to 2 of rank 0 keep those indexes due, while a read to
  // rank 0 BG 5 BA 3 every 150 cycles soon finds that bank at RAAMMT. Index 3 must
  // still get its RFMsb in time for every request to be served within the bound.
  // T_RAS 20 and T_RFCSB 40 let a refreshed index take ACTs again soon after its
  // RFMsb. With the reset values the other indexes all wait out T_RFCSB together,
  // and index 3 gets its turn even when the lowest due index is always chosen.
  task automatic rotation_round(int maximum);
    int slot;
    int start;
    int next_watched;
    start_round($sformatf("refresh management in turn with RAAMMT %0d", maximum));
    register_write(ADDR_T_RAS, 32'd20);
    register_write(ADDR_T_RFCSB, 32'd40);
    t_ras = 20;
    t_rfcsb = 40;
    set_thresholds(1, maximum);
    bound_all = 1'b1;
    start = cycle;
    next_watched = cycle;
    while (cycle - start < 2500) begin
      next_cycle();
      if (cycle >= next_watched && can_send(1'b0, 1'b0)) begin
        send(1'b0, 1'b0, 3'd5, 2'd3, 18'($urandom_range(0, 1023)), 6'($urandom_range(0, 63)), 4'd0, slot);
        next_watched = cycle + 150;
      end else if (can_send(1'b0, 1'b0)) begin
        send(1'b0, 1'b0, 3'($urandom_range(0, 7)), 2'($urandom_range(0, 2)), 18'($urandom_range(0, 1023)),
             6'($urandom_range(0, 63)), 4'($urandom_range(0, 11)), slot);
      end
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(4000);
    report_round();
    bound_all = 1'b0;
  endtask

  // Refresh state through a reset of clk alone or a pause of the PHY. A due pulse for
  // each rank every interval, and row misses to random banks, 40% writes, in every
  // cycle that credits allow, or in one cycle of 50 for light traffic. The event
  // starts two cycles after a due pulse of rank 0, once its debt has reached 8 (or
  // after three intervals with light traffic). The pulses go on at the same times,
  // because the DRAM keeps its own refresh state through every event here.
  localparam int EVENT_RESET = 0;
  localparam int EVENT_NEW_DEVICE = 1;
  localparam int EVENT_PAUSE = 2;

  task automatic background_request(bit both_ranks, bit light);
    int   slot;
    bit   write;
    logic rank;
    if (light && $urandom_range(0, 49) != 0) begin
      return;
    end
    write = $urandom_range(0, 9) < 4;
    rank = both_ranks ? 1'($urandom_range(0, 1)) : 1'b0;
    if (both_ranks && !can_send(write, rank)) begin
      rank = !rank;
    end
    if (can_send(write, rank)) begin
      send(write, rank, 3'($urandom_range(0, 7)), 2'($urandom_range(0, 3)), 18'($urandom_range(0, 1023)),
           6'($urandom_range(0, 63)), 4'($urandom_range(0, 11)), slot);
    end
  endtask

  task automatic refresh_state_round(string name, int event_kind, bit both_ranks, bit light);
    int event_at;
    int interval;
    start_round(name);
    due_origin = cycle + 1;
    due_on = 1'b1;
    due_both = both_ranks;
    event_at = -1;
    while (event_at < 0 && cycle - due_origin < 12 * REFRESH_INTERVAL) begin
      next_cycle();
      background_request(both_ranks, light);
      interval = (cycle - due_origin) / REFRESH_INTERVAL;
      if ((cycle - due_origin) % REFRESH_INTERVAL == 1 &&
          (light ? interval >= 3 : interval >= 5 && 4 * dues_sent[0] - quarters_refreshed[0] >= 8)) begin
        event_at = cycle;
      end
    end
    check(event_at >= 0, "the event's start within 12 intervals");
    $display("%s: rank 0 debt %0d, rank 1 debt %0d quarters at the event, cycle %0d", round,
             4 * dues_sent[0] - quarters_refreshed[0], 4 * dues_sent[1] - quarters_refreshed[1], cycle);

    case (event_kind)
      EVENT_RESET: clk_reset(32, 1'b0);
      EVENT_NEW_DEVICE: clk_reset(32, 1'b0, 1'b1);
      default: begin
        for (int pause = 0; pause <= 32; pause++) begin
          next_cycle();
          dfi_init_complete = pause == 32;
          background_request(both_ranks, light);
        end
      end
    endcase

    while (cycle - event_at < (light ? 3 : 5) * REFRESH_INTERVAL) begin
      next_cycle();
      background_request(both_ranks, light);
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(4000);
    due_on = 1'b0;
    report_round();
  endtask

  // Resets of clk just after a command on dfi_. Requests go to BG 0 BA 0 of both ranks,
  // rows 0 to 3, 40% writes, in every cycle that credits allow, so neither rank is idle
  // and each refreshes with runs of REFsb. rst_n is asserted in the cycle of a REFsb (or
  // an ACT) on dfi_ or one or two cycles later. The refresh state of the partition must
  // then still match the DRAM's, which gets only the commands on dfi_ with rst_n 1.
  function automatic string dfi_command();
    logic [4:0] opcode;
    opcode = dfi_address[4:0];
    if (dfi_cs_n[1:0] == 2'b11) begin
      return "";
    end
    case (opcode)
      5'b00000: return "ACT";
      5'b10011: return dfi_address[10] ? "REFab" : "REFsb";
      5'b10111: return "RFMsb";
      default:  return "other";
    endcase
  endfunction

  task automatic bank_zero_request();
    int   slot;
    bit   write;
    logic rank;
    write = $urandom_range(0, 9) < 4;
    rank = 1'($urandom_range(0, 1));
    if (!can_send(write, rank)) begin
      rank = !rank;
    end
    if (can_send(write, rank)) begin
      send(write, rank, 3'd0, 2'd0, 18'($urandom_range(0, 3)), 6'($urandom_range(0, 63)), 4'($urandom_range(0, 11)),
           slot);
    end
  endtask

  task automatic cut_command_round(string name, string trigger, int intermediate, int resets);
    bit seen;
    int start;
    start_round(name);
    if (intermediate > 0) begin
      set_thresholds(intermediate, intermediate);
    end
    for (int index = 0; index < resets; index++) begin
      seen = 1'b0;
      start = cycle;
      while (!seen && cycle - start < 8 * REFRESH_INTERVAL) begin
        next_cycle();
        seen = dfi_command() == trigger;
        if (!seen) begin
          bank_zero_request();
        end
      end
      check(seen, $sformatf("a %s on dfi_ within 8 intervals", trigger));
      for (int delay = 0; delay < index % 3; delay++) begin
        next_cycle();
        bank_zero_request();
      end
      clk_reset(33, 1'b0, 1'b0, 1'b1);
      if (intermediate > 0) begin
        set_thresholds(intermediate, intermediate);
      end
    end

    start = cycle;
    while (cycle - start < 2 * REFRESH_INTERVAL) begin
      next_cycle();
      bank_zero_request();
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(4000);
    report_round();
  endtask

  // An urgent read U behind a write W to its line. A QoS-0 read opens row 400 of
  // rank 0 BG 1 BA 2, and from 60 cycles later QoS-15 reads to columns 8 to 63 of the
  // row keep the read queue full. 100 cycles later come W, of QoS 0 with every byte
  // enabled, to column 3, and right after it U, of QoS 15, to the same line. U is
  // urgent from its arrival and W turns urgent with it, so no read that arrives after
  // U may take a column command to the bank before U. The entries ahead of U are at
  // most QUEUE_DEPTH row-hit reads and W, about 16 T_CCD_L + T_RTW + T_WTR_L = 129
  // cycles of column commands. U must have its RD within 600 cycles, which leaves
  // room for the pipeline and stays well short of AGE_LIMIT, at which W would go by
  // age alone.
  localparam int URGENT_BOUND = 600;

  task automatic urgency_round();
    int slot;
    int start;
    bit write_sent;
    start_round("urgent read behind a write to its line");
    younger_columns = 0;
    first_younger = -1;
    write_sent = 1'b0;
    next_cycle();
    send(1'b0, 1'b0, 3'd1, 2'd2, 18'd400, 6'd0, 4'd0, slot);
    start = cycle;
    while (watch_slot < 0 || cycle - urgent_arrival < 2500) begin
      next_cycle();
      if (!write_sent && cycle - start >= 160) begin
        if (can_send(1'b1, 1'b0)) begin
          send(1'b1, 1'b0, 3'd1, 2'd2, 18'd400, 6'd3, 4'd0, slot);
          write_sent = 1'b1;
        end
      end else if (write_sent && watch_slot < 0) begin
        if (can_send(1'b0, 1'b0)) begin
          send(1'b0, 1'b0, 3'd1, 2'd2, 18'd400, 6'd3, 4'd15, slot);
          watch_slot = slot;
          urgent_arrival = cycle;
          urgent_bank = bank_index(1'b0, 3'd1, 2'd2);
        end
      end else if (cycle - start >= 60 && can_send(1'b0, 1'b0)) begin
        send(1'b0, 1'b0, 3'd1, 2'd2, 18'd400, 6'($urandom_range(8, 63)), 4'd15, slot);
      end
    end
    // The last cycle's request is taken at the next edge
    next_cycle();
    drain(4000);
    report_round();
    $display("%s: U arrived at cycle %0d and waited %0d cycles, %0d younger column commands to its bank before it",
             round, urgent_arrival, watch_waited, younger_columns);
    check(younger_columns == 0,
          $sformatf("%0d reads that arrived after U (cycle %0d) took a column command to its bank before U, the first at cycle %0d",
                    younger_columns, urgent_arrival, first_younger));
    check(watch_waited >= 0 && watch_waited <= URGENT_BOUND,
          $sformatf("U served within %0d cycles of its arrival at cycle %0d (waited %0d)", URGENT_BOUND, urgent_arrival,
                    watch_waited));
    urgent_bank = -1;
  endtask

  initial begin
    rst_n = 1'b0;
    idle_inputs();
    req_rank = 1'b0;
    req_bank_group = '0;
    req_bank = '0;
    req_row = '0;
    req_column = '0;
    req_port = 1'b0;
    req_slot = '0;
    req_qos = '0;
    req_wdata = '0;
    req_wstrb = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    dfi_init_complete = 1'b0;
    due_on = 1'b0;
    due_both = 1'b0;
    due_origin = 0;
    beat_pending = 1'b0;

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    dfi_init_complete = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 1000 && !ret_ready; wait_cycle++) begin
      @(negedge clk);
    end
    check(ret_ready, "start-up done");

    urgency_round();
    management_round();
    clk_reset(40, 1'b1);
    refresh_round();
    clk_reset(40, 1'b1);
    for (int intermediate = 1; intermediate <= 3; intermediate++) begin
      mixed_round(intermediate);
    end
    clk_reset(40, 1'b1);
    rotation_round(2);
    clk_reset(40, 1'b1);
    refresh_state_round("refresh debt through a reset of clk", EVENT_RESET, 1'b0, 1'b0);
    clk_reset(40, 1'b1);
    refresh_state_round("refresh state through a reset of clk for a new device", EVENT_NEW_DEVICE, 1'b1, 1'b0);
    clk_reset(40, 1'b1);
    refresh_state_round("refresh state through a pause of init_complete", EVENT_PAUSE, 1'b1, 1'b0);
    clk_reset(40, 1'b1);
    refresh_state_round("refresh state through a pause with light traffic", EVENT_PAUSE, 1'b1, 1'b1);
    clk_reset(40, 1'b1);
    due_origin = cycle + 1;
    due_on = 1'b1;
    due_both = 1'b1;
    cut_command_round("resets of clk just after a REFsb", "REFsb", 0, 6);
    // With RAAIMT and RAAMMT 1, an ACT counted but not issued brings an RFMsb that no
    // count in the DRAM justifies, and an RFMsb counted but not issued an ACT at RAAMMT.
    // The due pulses stop, so that the ranks stay at the pull-in limit and no REFab at a
    // start-up takes every count back to 0.
    due_on = 1'b0;
    clk_reset(40, 1'b1);
    cut_command_round("resets of clk just after an ACT with RAAIMT and RAAMMT 1", "ACT", 1, 6);

    foreach (refresh_commands[name]) begin
      $display("%s %0d", name, refresh_commands[name]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
