// Scheduler of one DDR5 subchannel: queues, bank and rank timing, refresh, the
// command pick and the DFI command port, with the write buffer and its memory test.
// Requests are compared with every queued entry as they are enqueued, which orders
// them behind earlier requests to their line or merges a write into a queued one.
// Everything but the input registers, the register map, the refresh-due capture and
// the gate's own logic runs on the root-gated clock, which stops when idle.
module subchannel_scheduler
  import subchannel_pkg::timing_t;
  import subchannel_pkg::request_t;
  import subchannel_pkg::command_kind_t;
  import subchannel_pkg::command_t;
  import subchannel_pkg::CMD_ACT;
  import subchannel_pkg::CMD_RD;
  import subchannel_pkg::CMD_WR;
  import subchannel_pkg::CMD_REFAB;
  import subchannel_pkg::CMD_REFSB;
  import subchannel_pkg::CMD_RFMSB;
#(
  parameter int QUEUE_DEPTH = subchannel_pkg::QUEUE_DEPTH
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  input  logic          req_write,
  input  logic          req_rank,
  input  logic [2:0]    req_bank_group,
  input  logic [1:0]    req_bank,
  input  logic [17:0]   req_row,
  input  logic [5:0]    req_column,
  input  logic          req_port,
  input  logic [7:0]    req_slot,
  input  logic [3:0]    req_qos,
  input  logic          req_wbeat,
  input  logic [255:0]  req_wdata,
  input  logic [31:0]   req_wstrb,

  output logic          ret_rd_issue,
  output logic          ret_rd_rank,
  output logic          ret_rd_port,
  output logic [7:0]    ret_rd_slot,
  output logic          ret_wr_free,
  output logic          ret_wr_free_rank,
  output logic          ret_wr_merge,
  output logic          ret_wr_merge_rank,
  output logic          ret_ready,
  output logic          ret_idle,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ready,
  output logic [31:0]   reg_rdata,
  input  logic [1:0]    ref_due,

  output logic [55:0]   dfi_address,
  output logic [7:0]    dfi_cs_n,
  output logic          dfi_wrdata_en,
  output logic [255:0]  dfi_wrdata,
  output logic [31:0]   dfi_wrdata_mask,
  output logic          dfi_rddata_en,
  output logic [8:0]    dfi_rddata_handle,
  input  logic          dfi_init_complete,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          test_mode,
  output logic [15:0]   scan_out,

  input  logic          mbist_run,
  output logic          mbist_done,
  output logic [3:0]    mbist_fail
);

  localparam int DEPTH      = QUEUE_DEPTH;
  localparam int ENTRIES    = 2 * QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int PAIRS      = ENTRIES * (ENTRIES - 1) / 2;

  // Start-up waits at the parameters' reset values: T_RFC + T_WRPRE, then T_RP
  localparam logic [8:0] RECOVERY_CYCLES = 9'd361;
  localparam logic [8:0] SETTLE_CYCLES   = 9'd17;

  assign scan_out = '0;

  // Reset pipeline
  logic rst_pipe_n;

  always_ff @(posedge clk) begin
    rst_pipe_n <= rst_n;
  end

  // Root clock gate
  logic gated_clk;
  logic root_enable;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Input registers
  logic           enq_valid;
  request_t       enq_request;
  logic           beat_valid;
  logic           beat_index;
  logic [255:0]   beat_data;
  logic [31:0]    beat_strobe;
  logic           access_valid;
  logic           access_write;
  logic [5:0]     access_addr;
  logic [31:0]    access_wdata;
  logic           wake;

  request_ingress u_request_ingress (
    .clk            (clk),
    .rst_n          (rst_pipe_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_rank       (req_rank),
    .req_bank_group (req_bank_group),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_column     (req_column),
    .req_port       (req_port),
    .req_slot       (req_slot),
    .req_qos        (req_qos),
    .req_wbeat      (req_wbeat),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .enq_valid      (enq_valid),
    .enq_request    (enq_request),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .wake           (wake)
  );

  // Picked command and its events
  logic                  command_valid;
  command_t              command;
  logic [INDEX_BITS-1:0] command_index;
  logic [3:0][5:0]       command_bank;
  logic                  previous_valid;
  logic                  read_issued;
  logic                  write_issued;
  logic                  activate_issued;
  logic                  refresh_issued;

  assign read_issued = command_valid & (command.kind == CMD_RD);
  assign write_issued = command_valid & (command.kind == CMD_WR);
  assign activate_issued = command_valid & (command.kind == CMD_ACT);
  assign refresh_issued = command_valid & ((command.kind == CMD_REFAB) | (command.kind == CMD_REFSB)
                                           | (command.kind == CMD_RFMSB));

  // Register map
  timing_t    timing;
  logic [5:0] read_count;
  logic [5:0] write_count;
  logic       ready;

  partition_registers u_partition_registers (
    .clk             (clk),
    .rst_n           (rst_pipe_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .reg_ready       (reg_ready),
    .reg_rdata       (reg_rdata),
    .timing          (timing),
    .read_issued     (read_issued),
    .write_issued    (write_issued),
    .activate_issued (activate_issued),
    .refresh_issued  (refresh_issued),
    .read_entries    (read_count),
    .write_entries   (write_count),
    .ready           (ready),
    .idle            (ret_idle)
  );

  // PHY status
  // The refresh state follows the DRAM, which the PHY initializes when
  // dfi_init_complete is 0 in a reset, until the input rises. A 0 that starts
  // outside a reset is a pause in which the DRAM keeps its state, and a reset with
  // the input at 1 leaves the DRAM as it is.
  logic init_complete;
  logic dram_ready;
  logic dram_reset;

  always_ff @(posedge clk) begin
    dram_ready <= dfi_init_complete;
    dram_reset <= ~dram_ready & (dram_reset | ~rst_pipe_n);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

  // Start-up sequence
  // Banks may still be open and a refresh may still run from before the reset, so
  // both ranks are precharged once the longest command time has passed.
  typedef enum logic [2:0] {
    START_RECOVERY,
    START_PRECHARGE0,
    START_PRECHARGE1,
    START_SETTLE,
    START_DONE
  } start_state_t;

  start_state_t start_state;
  logic [8:0]   start_count;
  logic         startup_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      start_state <= START_RECOVERY;
      start_count <= '0;
      ready <= 1'b0;
    end else begin
      case (start_state)
        START_RECOVERY: begin
          if (start_count == RECOVERY_CYCLES - 9'd1) begin
            start_state <= START_PRECHARGE0;
            start_count <= '0;
          end else begin
            start_count <= start_count + 9'd1;
          end
        end
        START_PRECHARGE0: begin
          if (init_complete) begin
            start_state <= START_PRECHARGE1;
          end
        end
        START_PRECHARGE1: begin
          if (init_complete) begin
            start_state <= START_SETTLE;
          end
        end
        START_SETTLE: begin
          if (start_count == SETTLE_CYCLES - 9'd1) begin
            start_state <= START_DONE;
            ready <= 1'b1;
          end else begin
            start_count <= start_count + 9'd1;
          end
        end
        default: ;
      endcase
    end
  end

  assign startup_valid = init_complete & ((start_state == START_PRECHARGE0) | (start_state == START_PRECHARGE1));

  // The port has a register of its own, a cycle behind, to keep the internal
  // loads off the output.
  always_ff @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= ready;
    end
  end

  // Bank state
  logic [3:0][63:0] access_ready;
  logic [3:0][63:0] precharge_ready;
  logic [63:0]      refresh_ready;
  logic [63:0]      activate_block;
  logic [63:0]      column_block;
  logic             lookup_open;
  logic             lookup_hit;
  logic             bank_busy;

  bank_state u_bank_state (
    .clk             (gated_clk),
    .rst_n           (rst_pipe_n),
    .timing          (timing),
    .command_valid   (command_valid),
    .command         (command),
    .activate_block  (activate_block),
    .lookup_bank     ({enq_request.rank, enq_request.bank_group, enq_request.bank}),
    .lookup_row      (enq_request.row),
    .lookup_open     (lookup_open),
    .lookup_hit      (lookup_hit),
    .access_ready    (access_ready),
    .precharge_ready (precharge_ready),
    .refresh_ready   (refresh_ready),
    .busy            (bank_busy)
  );

  // Rank timing
  logic [15:0]          read_ready;
  logic [15:0]          write_ready;
  logic [15:0]          activate_ready;
  logic [1:0]           rank_ready;
  logic [1:0][1:0]      window_ready;
  logic [1:0][1:0][2:0] column_spacing;
  logic [1:0][1:0]      activate_spacing;
  logic                 rank_busy;

  rank_timing u_rank_timing (
    .clk              (gated_clk),
    .free_clk         (clk),
    .rst_n            (rst_pipe_n),
    .timing           (timing),
    .command_valid    (command_valid),
    .command          (command),
    .read_ready       (read_ready),
    .write_ready      (write_ready),
    .activate_ready   (activate_ready),
    .rank_ready       (rank_ready),
    .window_ready     (window_ready),
    .column_spacing   (column_spacing),
    .activate_spacing (activate_spacing),
    .busy             (rank_busy)
  );

  // Refresh
  logic [1:0]    rank_occupied;
  logic [1:0]    read_rank_occupied;
  logic [1:0]    write_rank_occupied;
  logic          maintenance_valid;
  command_kind_t maintenance_kind;
  logic          maintenance_rank;
  logic [2:0]    maintenance_bank_group;
  logic [1:0]    maintenance_bank;
  logic          maintenance_wanted;
  logic          maintenance_owed;

  assign rank_occupied = read_rank_occupied | write_rank_occupied;

  refresh_control u_refresh_control (
    .clk                    (clk),
    .gated_clk              (gated_clk),
    .rst_n                  (rst_pipe_n),
    .port_rst_n             (rst_n),
    .dram_reset             (dram_reset),
    .timing                 (timing),
    .ref_due                (ref_due),
    .command_valid          (command_valid),
    .command                (command),
    .rank_occupied          (rank_occupied),
    .refresh_ready          (refresh_ready),
    .precharge_ready        (precharge_ready[0]),
    .rank_ready             (rank_ready),
    .maintenance_valid      (maintenance_valid),
    .maintenance_kind       (maintenance_kind),
    .maintenance_rank       (maintenance_rank),
    .maintenance_bank_group (maintenance_bank_group),
    .maintenance_bank       (maintenance_bank),
    .activate_block         (activate_block),
    .column_block           (column_block),
    .wanted                 (maintenance_wanted),
    .owed                   (maintenance_owed)
  );

  // Queue entries: reads are entries 0 to DEPTH-1 and writes DEPTH to 2*DEPTH-1
  logic [ENTRIES-1:0]       captured;
  logic [ENTRIES-1:0]       line_match;
  logic [ENTRIES-1:0]       bank_match;
  logic [ENTRIES-1:0]       tail_clear;
  logic [ENTRIES-1:0]       win;
  logic [ENTRIES-1:0]       blocked;
  logic [ENTRIES-1:0]       other_hit;
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       row_hit;
  logic [ENTRIES-1:0]       waiting;
  logic [ENTRIES-1:0]       tail;
  logic [ENTRIES-1:0]       urgent;
  logic [ENTRIES-1:0]       promote;
  logic [ENTRIES-1:0]       column_ready;
  logic [ENTRIES-1:0]       entry_activate_ready;
  logic [ENTRIES-1:0]       entry_precharge_ready;
  logic [ENTRIES-1:0]       auto_precharge;
  logic [ENTRIES-1:0]       same_bank;
  logic [ENTRIES-1:0]       same_group;
  logic [ENTRIES-1:0]       same_rank;
  logic [ENTRIES-1:0]       previous_same_bank;
  logic [ENTRIES-1:0]       previous_same_group;
  logic [ENTRIES-1:0]       previous_same_rank;
  logic [ENTRIES-1:0]       entry_rank;
  logic [ENTRIES-1:0][2:0]  entry_bank_group;
  logic [ENTRIES-1:0][1:0]  entry_bank;
  logic [ENTRIES-1:0][17:0] entry_row;
  logic [ENTRIES-1:0][5:0]  entry_column;
  logic [DEPTH-1:0]         read_port;
  logic [DEPTH-1:0][7:0]    read_slot;
  logic [DEPTH-1:0][5:0]    write_line;
  logic                     read_ready_any;
  logic                     write_ready_any;
  logic                     read_occupied;
  logic                     write_occupied;

  // Enqueue
  // A request waits for the youngest queued entry to its line, the line's tail, so
  // every line's entries issue in arrival order. A write whose tail is a queued
  // write merges into it instead. That write may be picked in the same cycle: the
  // merged beats still reach the buffer before its burst is read, because the
  // buffer takes two cycles for a write and the burst is read WL-1 cycles after
  // the command register, and WL is at least 4.
  logic [ENTRIES-1:0]    tail_match;
  logic [DEPTH-1:0]      merge_match;
  logic                  merge;
  logic                  allocate_read;
  logic                  allocate_write;
  logic                  new_wait;
  logic [INDEX_BITS-1:0] new_wait_index;
  logic                  urgent_qos;
  logic                  new_urgent;
  logic                  urgent_request;
  logic [ENTRIES-1:0]    blocker;
  logic                  new_blocked;
  logic                  new_auto_precharge;
  logic                  new_late;
  logic [5:0]            new_bank_id;
  logic [3:0]            new_group_id;
  logic                  new_access;
  logic                  new_group_column;
  logic                  new_column_ready;
  logic                  new_activate_ready;
  logic                  new_precharge_ready;
  logic                  new_write_column_ready;
  logic                  new_write_activate_ready;
  logic                  new_write_precharge_ready;
  logic                  new_row_hit;
  logic [ENTRIES-1:0]    issuable;
  logic                  new_previous_same_rank;
  logic                  new_previous_same_group;
  logic                  new_previous_same_bank;

  assign tail_match = line_match & tail;
  assign merge_match = tail_match[ENTRIES-1:DEPTH];
  assign merge = enq_valid & enq_request.write & (|merge_match);
  assign allocate_read = enq_valid & ~enq_request.write;
  assign allocate_write = enq_valid & enq_request.write & ~merge;
  assign tail_clear = (enq_valid & ~merge) ? tail_match : '0;

  assign new_wait = |tail_match;
  always_comb begin
    new_wait_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      new_wait_index = new_wait_index | ({INDEX_BITS{tail_match[entry]}} & INDEX_BITS'(entry));
    end
  end

  // Urgency
  // An urgent request, also a write that merges, makes the older entries of its
  // line urgent in the same cycle, so the entries that it waits for stay ahead of
  // it in the pick order and none of them is left behind younger urgent ones.
  assign urgent_qos = (enq_request.qos >= timing.urgent_qos) | (timing.age_limit == 12'd0);
  assign new_urgent = urgent_qos;
  assign urgent_request = enq_valid & urgent_qos;

  // Bank bar
  // Every urgent entry bars the entries behind it on its bank, also one that
  // waits for an older entry of its line. A new entry is behind every entry but
  // those that are not urgent when it is urgent itself. Its first ready bits take
  // every queued entry of the bank as ahead of it, which keeps the compare of the
  // urgency out of this path.
  assign blocker = (urgent & valid) | (row_hit & issuable & ~waiting);
  assign new_blocked = |(bank_match & blocker);
  assign new_auto_precharge = ~|(bank_match & row_hit);

  assign new_bank_id = {enq_request.rank, enq_request.bank_group, enq_request.bank};
  assign new_group_id = {enq_request.rank, enq_request.bank_group};
  assign new_access = access_ready[0][new_bank_id];
  assign new_group_column = enq_request.write ? write_ready[new_group_id] : read_ready[new_group_id];
  assign new_late = column_block[new_bank_id];
  assign new_column_ready = lookup_hit & new_access & new_group_column & ~new_wait & ~new_blocked & ~new_late;
  assign new_activate_ready = ~lookup_open & new_access & activate_ready[new_group_id];
  assign new_precharge_ready = lookup_open & ~lookup_hit & precharge_ready[0][new_bank_id] & ~new_blocked;
  assign new_row_hit = enq_valid & ~merge & lookup_hit;

  // A write that merges takes no entry, so the free entry that captured it gets
  // no ready bits.
  assign new_write_column_ready = new_column_ready & ~merge;
  assign new_write_activate_ready = new_activate_ready & ~merge;
  assign new_write_precharge_ready = new_precharge_ready & ~merge;

  // A new entry's compare with the command in the register, which is the one
  // before the next pick
  assign new_previous_same_rank = (enq_request.rank == command.rank);
  assign new_previous_same_group = new_previous_same_rank & (enq_request.bank_group == command.bank_group);
  assign new_previous_same_bank = new_previous_same_group & (enq_request.bank == command.bank);

  // Write buffer writes
  // A write takes its line without looking at alloc_available, because the buffer
  // has more lines than the write queue has entries.
  logic [5:0] alloc_line;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       alloc_available;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] merge_line;
  logic [5:0] first_beat_line;
  logic [5:0] second_beat_line;

  always_comb begin
    merge_line = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      merge_line = merge_line | ({6{merge_match[entry]}} & write_line[entry]);
    end
  end

  assign first_beat_line = merge ? merge_line : alloc_line;

  always_ff @(posedge gated_clk) begin
    if (beat_valid && !beat_index) begin
      second_beat_line <= first_beat_line;
    end
  end

  read_queue #(
    .DEPTH      (DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_read_queue (
    .clk                  (gated_clk),
    .rst_n                (rst_pipe_n),
    .age_limit            (timing.age_limit),
    .enqueue              (enq_valid & ~enq_request.write),
    .allocate             (allocate_read),
    .request              (enq_request),
    .new_open             (lookup_open),
    .new_hit              (lookup_hit),
    .new_wait             (new_wait),
    .new_wait_index       (new_wait_index),
    .new_urgent           (new_urgent),
    .new_column_ready     (new_column_ready),
    .new_activate_ready   (new_activate_ready),
    .new_precharge_ready  (new_precharge_ready),
    .new_auto_precharge   (new_auto_precharge),
    .new_late             (new_late),
    .new_row_hit          (new_row_hit),
    .new_previous_same_bank  (new_previous_same_bank),
    .new_previous_same_group (new_previous_same_group),
    .new_previous_same_rank  (new_previous_same_rank),
    .tail_clear           (tail_clear[DEPTH-1:0]),
    .urgent_request       (urgent_request),
    .captured             (captured[DEPTH-1:0]),
    .line_match           (line_match[DEPTH-1:0]),
    .bank_match           (bank_match[DEPTH-1:0]),
    .win                  (win[DEPTH-1:0]),
    .command_valid        (command_valid),
    .command              (command),
    .command_index        (command_index),
    .command_bank         (command_bank[1:0]),
    .bank_access_ready    (access_ready[1:0]),
    .bank_column_block    (column_block),
    .bank_precharge_ready (precharge_ready[1:0]),
    .group_read_ready     (read_ready),
    .group_activate_ready (activate_ready),
    .blocked              (blocked[DEPTH-1:0]),
    .other_hit            (other_hit[DEPTH-1:0]),
    .valid                (valid[DEPTH-1:0]),
    .row_hit              (row_hit[DEPTH-1:0]),
    .waiting              (waiting[DEPTH-1:0]),
    .tail                 (tail[DEPTH-1:0]),
    .urgent               (urgent[DEPTH-1:0]),
    .promote              (promote[DEPTH-1:0]),
    .column_ready         (column_ready[DEPTH-1:0]),
    .activate_ready       (entry_activate_ready[DEPTH-1:0]),
    .precharge_ready      (entry_precharge_ready[DEPTH-1:0]),
    .auto_precharge       (auto_precharge[DEPTH-1:0]),
    .same_bank            (same_bank[DEPTH-1:0]),
    .same_group           (same_group[DEPTH-1:0]),
    .same_rank            (same_rank[DEPTH-1:0]),
    .previous_same_bank   (previous_same_bank[DEPTH-1:0]),
    .previous_same_group  (previous_same_group[DEPTH-1:0]),
    .previous_same_rank   (previous_same_rank[DEPTH-1:0]),
    .rank                 (entry_rank[DEPTH-1:0]),
    .bank_group           (entry_bank_group[DEPTH-1:0]),
    .bank                 (entry_bank[DEPTH-1:0]),
    .row                  (entry_row[DEPTH-1:0]),
    .column               (entry_column[DEPTH-1:0]),
    .port                 (read_port),
    .slot                 (read_slot),
    .ready_any            (read_ready_any),
    .count                (read_count),
    .rank_occupied        (read_rank_occupied),
    .occupied             (read_occupied)
  );

  write_queue #(
    .DEPTH      (DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_write_queue (
    .clk                  (gated_clk),
    .rst_n                (rst_pipe_n),
    .age_limit            (timing.age_limit),
    .enqueue              (enq_valid & enq_request.write),
    .allocate             (allocate_write),
    .request              (enq_request),
    .new_line             (alloc_line),
    .new_open             (lookup_open),
    .new_hit              (lookup_hit),
    .new_wait             (new_wait),
    .new_wait_index       (new_wait_index),
    .new_urgent           (new_urgent),
    .new_column_ready     (new_write_column_ready),
    .new_activate_ready   (new_write_activate_ready),
    .new_precharge_ready  (new_write_precharge_ready),
    .new_auto_precharge   (new_auto_precharge),
    .new_late             (new_late),
    .new_row_hit          (new_row_hit),
    .new_previous_same_bank  (new_previous_same_bank),
    .new_previous_same_group (new_previous_same_group),
    .new_previous_same_rank  (new_previous_same_rank),
    .tail_clear           (tail_clear[ENTRIES-1:DEPTH]),
    .urgent_request       (urgent_request),
    .captured             (captured[ENTRIES-1:DEPTH]),
    .line_match           (line_match[ENTRIES-1:DEPTH]),
    .bank_match           (bank_match[ENTRIES-1:DEPTH]),
    .win                  (win[ENTRIES-1:DEPTH]),
    .command_valid        (command_valid),
    .command              (command),
    .command_index        (command_index),
    .command_bank         (command_bank[3:2]),
    .bank_access_ready    (access_ready[3:2]),
    .bank_column_block    (column_block),
    .bank_precharge_ready (precharge_ready[3:2]),
    .group_write_ready    (write_ready),
    .group_activate_ready (activate_ready),
    .blocked              (blocked[ENTRIES-1:DEPTH]),
    .other_hit            (other_hit[ENTRIES-1:DEPTH]),
    .valid                (valid[ENTRIES-1:DEPTH]),
    .row_hit              (row_hit[ENTRIES-1:DEPTH]),
    .waiting              (waiting[ENTRIES-1:DEPTH]),
    .tail                 (tail[ENTRIES-1:DEPTH]),
    .urgent               (urgent[ENTRIES-1:DEPTH]),
    .promote              (promote[ENTRIES-1:DEPTH]),
    .column_ready         (column_ready[ENTRIES-1:DEPTH]),
    .activate_ready       (entry_activate_ready[ENTRIES-1:DEPTH]),
    .precharge_ready      (entry_precharge_ready[ENTRIES-1:DEPTH]),
    .auto_precharge       (auto_precharge[ENTRIES-1:DEPTH]),
    .same_bank            (same_bank[ENTRIES-1:DEPTH]),
    .same_group           (same_group[ENTRIES-1:DEPTH]),
    .same_rank            (same_rank[ENTRIES-1:DEPTH]),
    .previous_same_bank   (previous_same_bank[ENTRIES-1:DEPTH]),
    .previous_same_group  (previous_same_group[ENTRIES-1:DEPTH]),
    .previous_same_rank   (previous_same_rank[ENTRIES-1:DEPTH]),
    .rank                 (entry_rank[ENTRIES-1:DEPTH]),
    .bank_group           (entry_bank_group[ENTRIES-1:DEPTH]),
    .bank                 (entry_bank[ENTRIES-1:DEPTH]),
    .row                  (entry_row[ENTRIES-1:DEPTH]),
    .column               (entry_column[ENTRIES-1:DEPTH]),
    .line                 (write_line),
    .ready_any            (write_ready_any),
    .count                (write_count),
    .rank_occupied        (write_rank_occupied),
    .occupied             (write_occupied)
  );

  // Pick order and bank sharing
  // The matrices take every entry that captures a request, also one whose write
  // merges. Its pairs are rewritten when it is allocated, and until then it is
  // not valid, so nothing reads them.
  logic [PAIRS-1:0]   order;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk        (gated_clk),
    .allocate   (captured),
    .new_urgent (new_urgent),
    .urgent     (urgent),
    .promote    (promote),
    .eligible   (eligible),
    .oldest     (oldest),
    .order      (order)
  );

  same_bank_matrix #(
    .ENTRIES (ENTRIES)
  ) u_same_bank_matrix (
    .clk           (gated_clk),
    .allocate      (captured),
    .new_same_bank (bank_match),
    .order         (order),
    .blocker       (blocker),
    .row_hit       (row_hit),
    .blocked       (blocked),
    .other_hit     (other_hit)
  );

  // Pick
  logic pick_enable;

  assign pick_enable = init_complete & ready;

  command_picker #(
    .DEPTH      (DEPTH),
    .ENTRIES    (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_command_picker (
    .clk                    (gated_clk),
    .rst_n                  (rst_pipe_n),
    .write_high             (timing.wr_high),
    .write_low              (timing.wr_low),
    .write_count            (write_count),
    .pick_enable            (pick_enable),
    .startup_valid          (startup_valid),
    .startup_rank           (start_state == START_PRECHARGE1),
    .maintenance_valid      (maintenance_valid),
    .maintenance_kind       (maintenance_kind),
    .maintenance_rank       (maintenance_rank),
    .maintenance_bank_group (maintenance_bank_group),
    .maintenance_bank       (maintenance_bank),
    .column_spacing         (column_spacing),
    .activate_spacing       (activate_spacing),
    .window_ready           (window_ready),
    .column_ready           (column_ready),
    .activate_ready         (entry_activate_ready),
    .precharge_ready        (entry_precharge_ready),
    .urgent                 (urgent),
    .tail                   (tail),
    .same_bank              (same_bank),
    .same_group             (same_group),
    .same_rank              (same_rank),
    .previous_same_bank     (previous_same_bank),
    .previous_same_group    (previous_same_group),
    .previous_same_rank     (previous_same_rank),
    .rank                   (entry_rank),
    .bank_group             (entry_bank_group),
    .bank                   (entry_bank),
    .row                    (entry_row),
    .column                 (entry_column),
    .auto_precharge         (auto_precharge),
    .read_port              (read_port),
    .read_slot              (read_slot),
    .write_line             (write_line),
    .read_ready_any         (read_ready_any),
    .write_ready_any        (write_ready_any),
    .eligible               (eligible),
    .oldest                 (oldest),
    .win                    (win),
    .issuable               (issuable),

    .command_valid          (command_valid),
    .command                (command),
    .command_index          (command_index),
    .command_bank           (command_bank),
    .previous_valid         (previous_valid)
  );

  // Write buffer and DFI command port
  logic           buffer_rd_valid;
  logic [5:0]     buffer_rd_line;
  logic           buffer_rd_beat;
  logic [255:0]   buffer_rd_data;
  logic [31:0]    buffer_rd_mask;
  logic           buffer_free_valid;
  logic [5:0]     buffer_free_line;
  logic           bist_active;
  logic           bist_wr_en;
  logic [6:0]     bist_wr_addr;
  logic [63:0]    bist_wr_data;
  logic [63:0]    bist_wr_mask;
  logic           bist_rd_en;
  logic [6:0]     bist_rd_addr;
  logic [255:0]   bist_rd_data;
  logic           dfi_busy;

  write_buffer u_write_buffer (
    .clk             (gated_clk),
    .rst_n           (rst_pipe_n),
    .alloc_line      (alloc_line),
    .alloc_available (alloc_available),
    .alloc_take      (allocate_write),
    .wr_valid        (beat_valid),
    .wr_line         (beat_index ? second_beat_line : first_beat_line),
    .wr_beat         (beat_index),
    .wr_clear        (~beat_index & ~merge),
    .wr_data         (beat_data),
    .wr_strobe       (beat_strobe),
    .rd_valid        (buffer_rd_valid),
    .rd_line         (buffer_rd_line),
    .rd_beat         (buffer_rd_beat),
    .rd_data         (buffer_rd_data),
    .rd_mask         (buffer_rd_mask),
    .free_valid      (buffer_free_valid),
    .free_line       (buffer_free_line),
    .bist_active     (bist_active),
    .bist_wr_en      (bist_wr_en),
    .bist_wr_addr    (bist_wr_addr),
    .bist_wr_data    (bist_wr_data),
    .bist_wr_mask    (bist_wr_mask),
    .bist_rd_en      (bist_rd_en),
    .bist_rd_addr    (bist_rd_addr),
    .bist_rd_data    (bist_rd_data)
  );

  dfi_command u_dfi_command (
    .clk               (gated_clk),
    .rst_n             (rst_pipe_n),
    .timing            (timing),
    .init_done         (init_complete),
    .command_valid     (command_valid),
    .command           (command),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_handle (dfi_rddata_handle),
    .rd_valid          (buffer_rd_valid),
    .rd_line           (buffer_rd_line),
    .rd_beat           (buffer_rd_beat),
    .rd_data           (buffer_rd_data),
    .rd_mask           (buffer_rd_mask),
    .free_valid        (buffer_free_valid),
    .free_line         (buffer_free_line),
    .busy              (dfi_busy)
  );

  // Memory test
  logic mbist_request;

  always_ff @(posedge clk) begin
    if (!rst_pipe_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= mbist_run;
    end
  end

  memory_bist #(
    .MACROS      (4),
    .ADDR_BITS   (7),
    .MASKED_PASS (1)
  ) u_memory_bist (
    .clk          (gated_clk),
    .rst_n        (rst_pipe_n),
    .run          (mbist_request),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .rd_data      (bist_rd_data)
  );

  // Returns
  always_ff @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      ret_rd_issue <= 1'b0;
      ret_wr_free <= 1'b0;
      ret_wr_merge <= 1'b0;
    end else begin
      ret_rd_issue <= read_issued;
      ret_wr_free <= write_issued;
      ret_wr_merge <= merge;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      ret_rd_rank <= 1'b0;
      ret_rd_port <= 1'b0;
      ret_rd_slot <= '0;
      ret_wr_free_rank <= 1'b0;
      ret_wr_merge_rank <= 1'b0;
    end else begin
      if (read_issued) begin
        ret_rd_rank <= command.rank;
        ret_rd_port <= command.port;
        ret_rd_slot <= command.slot;
      end
      if (write_issued) begin
        ret_wr_free_rank <= command.rank;
      end
      if (merge) begin
        ret_wr_merge_rank <= enq_request.rank;
      end
    end
  end

  // Root gate enable, on the free clock
  // The gate is held open through the reset and 16 cycles after it so that every
  // synchronous reset behind it takes effect, and one cycle after each register
  // access so that the values derived from the timing registers follow them.
  logic [4:0] reset_hold_count;
  logic       reset_hold;
  logic       returns_pending;
  logic       idle_next;

  always_ff @(posedge clk) begin
    if (!rst_pipe_n) begin
      reset_hold_count <= '0;
    end else if (reset_hold_count != 5'd16) begin
      reset_hold_count <= reset_hold_count + 5'd1;
    end
  end

  assign reset_hold = ~rst_pipe_n | (reset_hold_count != 5'd16);
  assign returns_pending = ret_rd_issue | ret_wr_free | ret_wr_merge;

  assign root_enable = reset_hold | wake | reg_ready | read_occupied | write_occupied
                     | maintenance_wanted | maintenance_valid | bank_busy | rank_busy | dfi_busy
                     | command_valid | previous_valid | returns_pending | ~ret_ready
                     | mbist_request | mbist_done;

  assign idle_next = ready & ~(read_occupied | write_occupied | wake | command_valid | dfi_busy
                               | returns_pending | maintenance_owed);

  always_ff @(posedge clk) begin
    if (!rst_pipe_n) begin
      ret_idle <= 1'b0;
    end else begin
      ret_idle <= idle_next;
    end
  end

`ifndef SYNTHESIS
  // A new write entry takes alloc_line without looking at alloc_available, so
  // the write buffer must never run out of free lines while the partition runs.
  // The buffer alone may fill up (its unit test does so); here the write queue
  // holds fewer entries than the buffer has lines. The check starts once a
  // reset has been seen, because the registers power up in any state.
  logic reset_seen;
  initial reset_seen = 1'b0;

  always @(posedge gated_clk) begin
    if (!rst_pipe_n) begin
      reset_seen <= 1'b1;
    end
  end

  free_line_available: assert property (@(posedge gated_clk) disable iff (!rst_pipe_n || !reset_seen)
                                        alloc_available);
`endif

endmodule
