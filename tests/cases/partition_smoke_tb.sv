// Smoke test of subchannel_scheduler: random reads and writes against a DRAM timing checker
module partition_smoke_tb;
  parameter int QUEUE_DEPTH = subchannel_pkg::QUEUE_DEPTH;
  parameter int TRAFFIC_CYCLES = 6000;

  // DRAM parameters at their reset values
  localparam int T_RCD = 17;
  localparam int T_RP = 17;
  localparam int T_RAS = 34;
  localparam int T_RTP = 8;
  localparam int T_WRPRE = 51;
  localparam int T_CCD_S = 2;
  localparam int T_CCD_L = 6;
  localparam int T_RRD_S = 2;
  localparam int T_RRD_L = 6;
  localparam int T_FAW = 12;
  localparam int T_WTR_S = 22;
  localparam int T_WTR_L = 29;
  localparam int T_RTW = 4;
  localparam int T_RANK = 3;
  localparam int T_RFC = 310;
  localparam int T_RFCSB = 137;
  localparam int RL = 15;
  localparam int WL = 14;
  localparam int RAAIMT = 32;
  localparam int RAAMMT = 96;
  localparam int NEVER = -100000;

  // Share of the eight-cycle ACT bound at the top's pins that is left to the partition,
  // after the top's ingress and router registers in front of it and its DFI port
  // register behind it
  localparam int ACT_BOUND = 5;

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
  logic          mbist_run;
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
    .mbist_run         (mbist_run),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  initial clk = 1'b0;
  always #476 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Lines: {rank, bank group, bank, row, column}
  function automatic int line_key(logic rank, logic [2:0] group, logic [1:0] bank, logic [17:0] row,
                                  logic [5:0] column);
    return int'({rank, group, bank, row[7:0], column});
  endfunction

  function automatic int bank_index(logic rank, logic [2:0] group, logic [1:0] bank);
    return int'({rank, group, bank});
  endfunction

  // Expected contents, as served in acceptance order, and the DRAM's contents
  logic [511:0] expected_data [int];
  logic [511:0] dram_data [int];
  logic [511:0] read_expected [256];
  int           read_key [256];
  bit           read_outstanding [256];
  int           read_accepted [256];
  int           read_waited [256];
  int           longest_read_wait = 0;
  int           gate_closed_cycles = 0;
  int           reads_sent = 0;
  int           reads_issued = 0;
  int           writes_sent = 0;
  int           writes_returned = 0;

  function automatic logic [511:0] merged(logic [511:0] old_data, logic [511:0] new_data, logic [63:0] strobe);
    logic [511:0] result;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      result[8*byte_index +: 8] = strobe[byte_index] ? new_data[8*byte_index +: 8] : old_data[8*byte_index +: 8];
    end
    return result;
  endfunction

  // DRAM timing checker
  bit  bank_is_open [64];
  int  bank_row [64];
  int  last_activate [64];
  int  bank_closed_at [64];
  int  last_read [64];
  int  last_write [64];
  int  last_bank_refresh [64];
  int  activations [64];
  int  last_refresh_all [2];
  int  activate_history [2][4];
  int  group_activate [16];
  int  group_column [16];
  int  group_write [16];
  int  rank_column [2];
  int  last_read_any = NEVER;
  int  refresh_debt [2];
  int  refresh_pointer [2];
  int  commands_seen [string];

  // Write-data and read-enable expectations, by cycle
  localparam int HORIZON = 65536;
  bit  expect_write_data [HORIZON];
  int  expect_write_key [HORIZON];
  bit  expect_write_beat [HORIZON];
  bit  expect_read_data [HORIZON];
  logic [8:0] expect_read_handle [HORIZON];

  initial begin
    for (int b = 0; b < 64; b++) begin
      bank_is_open[b] = 1'b0;
      bank_row[b] = 0;
      last_activate[b] = NEVER;
      bank_closed_at[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
      last_bank_refresh[b] = NEVER;
      activations[b] = 0;
    end
    for (int r = 0; r < 2; r++) begin
      last_refresh_all[r] = NEVER;
      rank_column[r] = NEVER;
      refresh_debt[r] = 0;
      refresh_pointer[r] = 0;
      for (int k = 0; k < 4; k++) begin
        activate_history[r][k] = NEVER;
      end
    end
    for (int g = 0; g < 16; g++) begin
      group_activate[g] = NEVER;
      group_column[g] = NEVER;
      group_write[g] = NEVER;
    end
  end

  task automatic count_command(input string name);
    if (commands_seen.exists(name)) begin
      commands_seen[name] = commands_seen[name] + 1;
    end else begin
      commands_seen[name] = 1;
    end
  endtask

  task automatic precharged(input int b, input int now);
    bank_is_open[b] = 1'b0;
    bank_closed_at[b] = now;
  endtask

  task automatic take_refresh(input int b);
    activations[b] = (activations[b] > RAAIMT) ? activations[b] - RAAIMT : 0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin : dram_check
      logic [13:0] phase0;
      logic [13:0] phase1;
      logic [4:0]  opcode;
      int          rank;
      int          group;
      int          bank;
      int          b;
      int          g;
      int          now;

      now = cycle;
      phase0 = dfi_address[13:0];
      phase1 = dfi_address[27:14];
      opcode = phase0[4:0];
      bank = int'(phase0[6:5]);
      group = int'(phase0[9:7]);

      if (dfi_cs_n[7:2] != 6'h3f || dfi_address[55:28] != '0) begin
        check(1'b0, "only phases 0 and 1 carry a command");
      end
      if (dfi_wrdata_en && dfi_rddata_en) begin
        check(1'b0, "write and read bursts overlap");
      end

      // Write data and read enables
      if (expect_write_data[now % HORIZON]) begin
        int key;
        key = expect_write_key[now % HORIZON];
        if (!dram_data.exists(key)) begin
          dram_data[key] = '0;
        end
        check(dfi_wrdata_en, "wrdata_en at WR + WL");
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          int position;
          position = 32 * expect_write_beat[now % HORIZON] + byte_index;
          if (!dfi_wrdata_mask[byte_index]) begin
            dram_data[key][8*position +: 8] = dfi_wrdata[8*byte_index +: 8];
          end
        end
        expect_write_data[now % HORIZON] = 1'b0;
      end else begin
        check(!dfi_wrdata_en, "no wrdata_en without a WR");
      end
      if (expect_read_data[now % HORIZON]) begin
        check(dfi_rddata_en && dfi_rddata_handle == expect_read_handle[now % HORIZON],
              "rddata_en and handle at RD + RL");
        expect_read_data[now % HORIZON] = 1'b0;
      end else begin
        check(!dfi_rddata_en, "no rddata_en without a RD");
      end

      if (dfi_cs_n[1:0] == 2'b11) begin
        check(dfi_address == '0, "idle cycle has a zero address");
        check(!ret_rd_issue && !ret_wr_free, "a return comes only with a column command");
      end else begin
        check(dfi_cs_n[1:0] != 2'b00, "one rank selected");
        rank = dfi_cs_n[0] ? 1 : 0;
        b = bank_index(1'(rank), 3'(group), 2'(bank));
        g = int'({rank[0], group[2:0]});
        check(now - last_refresh_all[rank] >= T_RFC, "T_RFC after REFab");

        case (opcode)
          5'b00000: begin : activate
            int row;
            count_command("ACT");
            row = int'({phase1, phase0[13:10]});
            check(!bank_is_open[b], "ACT to a closed bank");
            check(now - bank_closed_at[b] >= T_RP, "T_RP before ACT");
            check(now - last_bank_refresh[b] >= T_RFCSB, "T_RFCSB before ACT");
            check(activations[b] < RAAMMT, "RAA below RAAMMT at ACT");
            for (int other = 0; other < 8; other++) begin
              int h;
              h = 8 * rank + other;
              if (h == g) begin
                check(now - group_activate[h] >= T_RRD_L, "T_RRD_L");
              end else begin
                check(now - group_activate[h] >= T_RRD_S, "T_RRD_S");
              end
            end
            check(now - activate_history[rank][3] >= T_FAW, "T_FAW");
            for (int k = 3; k > 0; k--) begin
              activate_history[rank][k] = activate_history[rank][k-1];
            end
            activate_history[rank][0] = now;
            group_activate[g] = now;
            bank_is_open[b] = 1'b1;
            bank_row[b] = row;
            last_activate[b] = now;
            activations[b]++;
          end
          5'b11101, 5'b01101: begin : column_command
            bit write;
            bit auto_precharge;
            int key;
            write = (opcode == 5'b01101);
            auto_precharge = ~phase1[10];
            count_command(write ? (auto_precharge ? "WRA" : "WR") : (auto_precharge ? "RDA" : "RD"));
            check(bank_is_open[b], "CAS to an open bank");
            check(now - last_activate[b] >= T_RCD, "T_RCD");
            for (int other = 0; other < 8; other++) begin
              int h;
              h = 8 * rank + other;
              if (h == g) begin
                check(now - group_column[h] >= T_CCD_L, "T_CCD_L");
                if (!write) check(now - group_write[h] >= T_WTR_L, "T_WTR_L");
              end else begin
                check(now - group_column[h] >= T_CCD_S, "T_CCD_S");
                if (!write) check(now - group_write[h] >= T_WTR_S, "T_WTR_S");
              end
            end
            check(now - rank_column[1 - rank] >= T_RANK, "T_RANK");
            if (write) begin
              check(now - last_read_any >= T_RTW, "T_RTW");
            end
            key = line_key(1'(rank), 3'(group), 2'(bank), 18'(bank_row[b]), phase1[5:0]);
            if (write) begin
              check(ret_wr_free && ret_wr_free_rank == 1'(rank), "ret_wr_free with each WR");
              expect_write_data[(now + WL) % HORIZON] = 1'b1;
              expect_write_key[(now + WL) % HORIZON] = key;
              expect_write_beat[(now + WL) % HORIZON] = 1'b0;
              expect_write_data[(now + WL + 1) % HORIZON] = 1'b1;
              expect_write_key[(now + WL + 1) % HORIZON] = key;
              expect_write_beat[(now + WL + 1) % HORIZON] = 1'b1;
              last_write[b] = now;
              group_write[g] = now;
            end else begin
              check(ret_rd_issue && ret_rd_rank == 1'(rank), "ret_rd_issue with each RD");
              if (ret_rd_issue) begin
                check(read_outstanding[ret_rd_slot], "the slot has a read outstanding");
                check(read_key[ret_rd_slot] == key, "RD goes to the read's line");
                if (!dram_data.exists(key)) begin
                  dram_data[key] = '0;
                end
                check(dram_data[key] == read_expected[ret_rd_slot], "RD sees every earlier write to the line");
                read_outstanding[ret_rd_slot] = 1'b0;
                read_waited[ret_rd_slot] = now - read_accepted[ret_rd_slot];
                if (now - read_accepted[ret_rd_slot] > longest_read_wait) begin
                  longest_read_wait = now - read_accepted[ret_rd_slot];
                end
                reads_issued++;
                expect_read_data[(now + RL) % HORIZON] = 1'b1;
                expect_read_handle[(now + RL) % HORIZON] = {ret_rd_port, ret_rd_slot};
                expect_read_data[(now + RL + 1) % HORIZON] = 1'b1;
                expect_read_handle[(now + RL + 1) % HORIZON] = {ret_rd_port, ret_rd_slot};
              end
              last_read[b] = now;
              last_read_any = now;
            end
            group_column[g] = now;
            rank_column[rank] = now;
            if (auto_precharge) begin
              int close;
              close = now + (write ? T_WRPRE : T_RTP);
              if (last_activate[b] + T_RAS > close) begin
                close = last_activate[b] + T_RAS;
              end
              bank_is_open[b] = 1'b0;
              bank_closed_at[b] = close;
            end
          end
          5'b11011: begin : precharge
            if (phase0[10]) begin
              count_command("PREab");
              for (int other = 0; other < 32; other++) begin
                int h;
                h = 32 * rank + other;
                if (bank_is_open[h]) begin
                  check(now - last_activate[h] >= T_RAS, "T_RAS before PREab");
                  check(now - last_read[h] >= T_RTP, "T_RTP before PREab");
                  check(now - last_write[h] >= T_WRPRE, "T_WRPRE before PREab");
                end
                precharged(h, now);
              end
            end else begin
              count_command("PREpb");
              check(bank_is_open[b], "PRE to an open bank");
              check(now - last_activate[b] >= T_RAS, "T_RAS");
              check(now - last_read[b] >= T_RTP, "T_RTP");
              check(now - last_write[b] >= T_WRPRE, "T_WRPRE");
              precharged(b, now);
            end
          end
          5'b10011, 5'b10111: begin : refresh
            bit all_bank;
            all_bank = (opcode == 5'b10011) && phase0[10];
            count_command(all_bank ? "REFab" : (opcode == 5'b10011) ? "REFsb" : "RFMsb");
            for (int other = 0; other < 32; other++) begin
              int h;
              h = 32 * rank + other;
              if (all_bank || (other % 4) == bank) begin
                check(!bank_is_open[h], "refreshed banks are closed");
                check(now - bank_closed_at[h] >= T_RP, "T_RP before a refresh");
                check(now - last_bank_refresh[h] >= T_RFCSB, "T_RFCSB before a refresh of the bank");
                take_refresh(h);
                if (!all_bank) begin
                  last_bank_refresh[h] = now;
                end
              end
            end
            if (all_bank) begin
              last_refresh_all[rank] = now;
              refresh_debt[rank] -= 4;
            end else if (opcode == 5'b10011) begin
              check(bank == refresh_pointer[rank], "REFsb bank index in round robin");
              refresh_pointer[rank] = (refresh_pointer[rank] + 1) % 4;
              refresh_debt[rank] -= 1;
            end
            check(refresh_debt[rank] >= -8, "refresh debt at least -8");
          end
          default: check(1'b0, $sformatf("unknown opcode %b", opcode));
        endcase
      end

      if (ret_rd_issue && dfi_cs_n[1:0] == 2'b11) begin
        check(1'b0, "ret_rd_issue without a RD");
      end
      if (ret_wr_free) begin
        writes_returned++;
      end
      if (ret_wr_merge) begin
        writes_returned++;
      end
    end
  end

  // The root clock gate closes only when no wait is running and no entry is queued
  // The all-bank refresh waits are left out, because they count on the free clock
  // and the gate may close while they run.
  always @(posedge clk) begin
    if (rst_n && !u_dut.root_enable) begin : gate_check
      bit running;
      running = u_dut.valid != '0;
      for (int b = 0; b < 64; b++) begin
        running |= (u_dut.u_bank_state.column_wait[b] != 0) || (u_dut.u_bank_state.precharge_wait[b] != 0)
                 || (u_dut.u_bank_state.activate_wait[b] != 0);
      end
      for (int g = 0; g < 16; g++) begin
        running |= (u_dut.u_rank_timing.column_wait[0][g] != 0) || (u_dut.u_rank_timing.column_wait[1][g] != 0)
                 || (u_dut.u_rank_timing.activate_wait[g] != 0);
      end
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 4; k++) begin
          running |= (u_dut.u_rank_timing.window[r][k] != 0);
        end
      end
      check(!running, "root gate closed with a wait running or an entry queued");
      gate_closed_cycles++;
    end
  end

  // Refresh-due events
  always @(posedge clk) begin
    if (ref_due[0]) refresh_debt[0] += 4;
    if (ref_due[1]) refresh_debt[1] += 4;
    if (ref_due != 0) begin
      check(refresh_debt[0] <= 16 && refresh_debt[1] <= 16, "refresh debt within four intervals");
    end
  end

  // Stimulus, driven on the falling edge
  int read_credits;
  int write_credits;
  int write_beat_pending;
  logic [511:0] pending_data;
  logic [63:0]  pending_strobe;

  task automatic idle_inputs();
    req_valid = 1'b0;
    req_write = 1'b0;
    req_wbeat = 1'b0;
  endtask

  task automatic random_request(input bit write, input int pool);
    logic [17:0] row;
    req_valid = 1'b1;
    req_write = write;
    req_rank = 1'($urandom_range(0, 1));
    req_bank_group = 3'($urandom_range(0, pool));
    req_bank = 2'($urandom_range(0, 1));
    row = 18'($urandom_range(0, 2));
    req_row = row;
    req_column = 6'($urandom_range(0, 3));
    req_qos = 4'($urandom_range(0, 15));
    req_port = 1'($urandom_range(0, 1));
  endtask

  task automatic send_read();
    int slot;
    int key;
    slot = -1;
    for (int candidate = 0; candidate < 256; candidate++) begin
      if (!read_outstanding[candidate] && slot < 0 && $urandom_range(0, 3) == 0) begin
        slot = candidate;
      end
    end
    if (slot < 0) begin
      return;
    end
    random_request(1'b0, 7);
    req_slot = 8'(slot);
    key = line_key(req_rank, req_bank_group, req_bank, req_row, req_column);
    if (!expected_data.exists(key)) begin
      expected_data[key] = '0;
    end
    read_expected[slot] = expected_data[key];
    read_key[slot] = key;
    read_outstanding[slot] = 1'b1;
    read_accepted[slot] = cycle;
    read_credits--;
    reads_sent++;
  endtask

  task automatic send_write();
    int key;
    random_request(1'b1, 7);
    req_slot = '0;
    for (int word = 0; word < 16; word++) begin
      pending_data[32*word +: 32] = $urandom;
    end
    pending_strobe = {$urandom, $urandom};
    if ($urandom_range(0, 7) == 0) begin
      pending_strobe = '0;
    end else if ($urandom_range(0, 3) == 0) begin
      pending_strobe = '1;
    end
    key = line_key(req_rank, req_bank_group, req_bank, req_row, req_column);
    if (!expected_data.exists(key)) begin
      expected_data[key] = '0;
    end
    expected_data[key] = merged(expected_data[key], pending_data, pending_strobe);
    req_wdata = pending_data[255:0];
    req_wstrb = pending_strobe[31:0];
    write_credits--;
    writes_sent++;
    write_beat_pending = 1;
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] value);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic send_line_read(input logic [2:0] group, input logic [17:0] row, input logic [5:0] column,
                                input int slot);
    req_valid = 1'b1;
    req_write = 1'b0;
    req_rank = 1'b1;
    req_bank_group = group;
    req_bank = 2'd2;
    req_row = row;
    req_column = column;
    req_qos = 4'd0;
    req_port = 1'b1;
    req_slot = 8'(slot);
    read_key[slot] = line_key(1'b1, group, 2'd2, row, column);
    if (!expected_data.exists(read_key[slot])) begin
      expected_data[read_key[slot]] = '0;
    end
    read_expected[slot] = expected_data[read_key[slot]];
    read_outstanding[slot] = 1'b1;
    read_accepted[slot] = cycle;
    reads_sent++;
    read_credits--;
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
    ref_due = '0;
    dfi_init_complete = 1'b0;
    mbist_run = 1'b0;
    read_credits = QUEUE_DEPTH;
    write_credits = QUEUE_DEPTH;
    write_beat_pending = 0;
    for (int slot = 0; slot < 256; slot++) begin
      read_outstanding[slot] = 1'b0;
    end

    repeat (40) @(negedge clk);
    check(!$isunknown({ret_rd_issue, ret_rd_rank, ret_rd_port, ret_rd_slot, ret_wr_free, ret_wr_free_rank,
                       ret_wr_merge, ret_wr_merge_rank, ret_ready, ret_idle, reg_ready, dfi_cs_n,
                       dfi_wrdata_en, dfi_rddata_en, mbist_done, scan_out}),
          "no control output is unknown in reset");
    rst_n = 1'b1;
    dfi_init_complete = 1'b1;

    // Start-up
    repeat (400) @(negedge clk);
    check(ret_ready, "start-up done after about 380 cycles");
    check(commands_seen.exists("PREab") && commands_seen["PREab"] == 2, "one PREab to each rank at start-up");

    // Idle activate latency, once the refreshes pulled in after start-up have run
    repeat (1200) @(negedge clk);
    check(ret_idle, "idle before the latency probe");
    req_valid = 1'b1;
    req_write = 1'b0;
    req_rank = 1'b0;
    req_bank_group = 3'd5;
    req_bank = 2'd3;
    req_row = 18'd77;
    req_column = 6'd9;
    req_qos = 4'd0;
    req_port = 1'b0;
    req_slot = 8'd200;
    read_key[200] = line_key(1'b0, 3'd5, 2'd3, 18'd77, 6'd9);
    read_expected[200] = '0;
    read_outstanding[200] = 1'b1;
    read_accepted[200] = cycle;
    reads_sent++;
    read_credits--;
    begin
      int request_cycle;
      int act_latency;
      request_cycle = cycle;
      act_latency = -1;
      for (int wait_cycle = 1; wait_cycle <= 20 && act_latency < 0; wait_cycle++) begin
        @(negedge clk);
        idle_inputs();
        if (dfi_cs_n[1:0] == 2'b10 && dfi_address[4:0] == 5'b00000 && dfi_address[6:5] == 2'd3
            && dfi_address[9:7] == 3'd5 && {dfi_address[27:14], dfi_address[13:10]} == 18'd77) begin
          act_latency = cycle - request_cycle;
        end
      end
      read_credits += 1;
      $display("request at the partition's pins in cycle %0d, ACT at its DFI pins %0d cycles later",
               request_cycle, act_latency);
      check(act_latency > 0 && act_latency <= ACT_BOUND,
            $sformatf("ACT within %0d cycles of the request at the partition's pins (took %0d)", ACT_BOUND,
                      act_latency));
    end
    repeat (60) @(negedge clk);

    // Random traffic with refresh-due events
    for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
      idle_inputs();
      if (step % 700 == 350) begin
        ref_due = (step % 1400 == 350) ? 2'b01 : 2'b10;
      end else begin
        ref_due = '0;
      end
      if (write_beat_pending == 1) begin
        req_wbeat = 1'b1;
        req_wdata = pending_data[511:256];
        req_wstrb = pending_strobe[63:32];
        write_beat_pending = 0;
        if ($urandom_range(0, 1) == 0 && read_credits > 0) begin
          send_read();
        end
      end else if ($urandom_range(0, 2) != 0) begin
        if ($urandom_range(0, 1) == 0 && write_credits > 0) begin
          send_write();
        end else if (read_credits > 0) begin
          send_read();
        end
      end
      @(negedge clk);
      write_credits += int'(ret_wr_free) + int'(ret_wr_merge);
      read_credits += int'(ret_rd_issue);
    end
    idle_inputs();
    ref_due = '0;

    // Drain
    for (int wait_cycle = 0; wait_cycle < 4000 && !(ret_idle && reads_issued == reads_sent); wait_cycle++) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    check(reads_issued == reads_sent, $sformatf("every read issued (%0d of %0d)", reads_issued, reads_sent));
    check(writes_returned == writes_sent, $sformatf("every write returned (%0d of %0d)", writes_returned, writes_sent));
    check(ret_idle, "idle after the drain");

    // A stream of row hits against one miss on the same bank, with AGE_LIMIT at 256,
    // once the all-bank refreshes that idle ranks pull in are over
    repeat (700) @(negedge clk);
    register_write(6'h17, 32'd256);
    begin
      int miss_accepted;
      int stream_slot;
      stream_slot = 0;
      for (int step = 0; step < 24; step++) begin
        if (read_credits > 1) begin
          send_line_read(3'd6, 18'd40, 6'(step % 8), stream_slot);
          stream_slot++;
        end
        @(negedge clk);
        idle_inputs();
        read_credits += int'(ret_rd_issue);
      end
      send_line_read(3'd6, 18'd41, 6'd0, 100);
      miss_accepted = cycle;
      @(negedge clk);
      idle_inputs();
      for (int step = 0; step < 900; step++) begin
        if (step % 4 == 0 && read_credits > 1) begin
          if (read_outstanding[stream_slot % 64]) begin
            idle_inputs();
          end else begin
            send_line_read(3'd6, 18'd40, 6'(step % 8), stream_slot % 64);
            stream_slot++;
          end
        end
        @(negedge clk);
        idle_inputs();
        read_credits += int'(ret_rd_issue);
      end
      check(!read_outstanding[100], "the miss was served");
      check(!read_outstanding[100] && read_waited[100] <= 256 + 200,
            $sformatf("row hits hold off a miss at most AGE_LIMIT + 200 cycles (waited %0d from %0d)",
                      read_waited[100], miss_accepted));
    end
    for (int wait_cycle = 0; wait_cycle < 3000 && !(ret_idle && reads_issued == reads_sent); wait_cycle++) begin
      @(negedge clk);
    end
    check(reads_issued == reads_sent, "every read of the row-hit stream issued");

    // Memory test of the write buffer, on an idle subchannel
    mbist_run = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 4000 && !mbist_done; wait_cycle++) begin
      @(negedge clk);
    end
    check(mbist_done && mbist_fail == 4'd0, "memory test done without a fail");
    mbist_run = 1'b0;
    repeat (8) @(negedge clk);
    check(!mbist_done, "memory test result cleared");

    foreach (commands_seen[name]) begin
      $display("%s %0d", name, commands_seen[name]);
    end
    $display("reads %0d, writes %0d, longest read wait %0d cycles, root gate closed %0d of %0d cycles",
             reads_sent, writes_sent, longest_read_wait, gate_closed_cycles, cycle);
    check(gate_closed_cycles > 0, "the root gate closes when idle");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule


