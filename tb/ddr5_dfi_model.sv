// DDR5 subchannel behind a DFI 1:4 port: command rules, refresh rules and line data
`timescale 1ns/1ps

module ddr5_dfi_model
  import bench_pkg::*;
#(
  parameter int SUBCHANNEL = 0
) (
  input  logic                clk,
  input  logic                judge,
  input  logic                controller_reset_n,
  input  dram_timing_t        timing,
  input  logic [15:0]         refresh_interval,
  input  logic                refresh_enable,

  input  logic [55:0]         dfi_address,
  input  logic [7:0]          dfi_cs_n,
  input  logic                dfi_wrdata_en,
  input  logic [255:0]        dfi_wrdata,
  input  logic [31:0]         dfi_wrdata_mask,
  input  logic                dfi_rddata_en,
  input  logic [8:0]          dfi_rddata_handle,
  input  logic                dfi_init_complete,

  output logic                startup_done,
  output longint              column_total,
  output logic [31:0]         reads,
  output logic [31:0]         writes,
  output logic [31:0]         activates,
  output logic [31:0]         refreshes,
  output logic [31:0]         refresh_managements,
  output logic [1:0][31:0]    all_bank_refreshes,
  output logic [1:0][31:0]    same_bank_refreshes
);

  localparam longint NEVER = -64'sd1_000_000;

  // Bank index is {rank, bank group, bank}
  function automatic int bank_index(logic rank, logic [2:0] bank_group, logic [1:0] bank);
    return 32 * int'(rank) + 4 * int'(bank_group) + int'(bank);
  endfunction

  function automatic string bank_name(int bank);
    return $sformatf("rank %0d BG %0d BA %0d", bank / 32, (bank / 4) % 8, bank % 4);
  endfunction

  // Bank state
  bit          bank_open [64];
  logic [17:0] open_row [64];
  longint      activated_at [64];
  longint      read_at [64];
  longint      written_at [64];
  longint      closed_at [64];
  longint      refreshing_until [64];
  int          activation_count [64];

  // Rank state
  longint      rank_refresh_until [2];
  longint      activate_history [2][4];
  longint      last_activate [2][8];
  longint      last_column [2][8];
  longint      last_write [2][8];
  longint      last_rank_column [2];
  longint      last_read_any;
  int          next_refresh_bank [2];

  // Refresh debt. Due events are not visible at the port, so we keep the range of due phases
  // (phase_low to phase_high) that explains the refreshes seen so far. The slack covers the
  // cycles between the scheduler counting a refresh and the command reaching the pins.
  // The DRAM owes its refreshes through a reset of the controller alone and through a pause
  // of init_complete, so this account, the activation counts, the REFsb bank index and the
  // open banks restart only when the PHY initialises the DRAM, which it does in a cycle where
  // init_complete is 0 while the controller is in reset.
  localparam longint DEBT_SLACK = 8;
  longint      account_start;
  longint      refresh_quarters [2];
  longint      phase_low [2];
  longint      phase_high [2];
  bit          debt_checked [2];
  longint      due_interval;
  int          interval_changes;
  logic [15:0] interval_seen;
  bit          refresh_enable_seen;

  // init_complete of the cycles before, this one in bit 0. A command is on the port only
  // if the input was 1 INIT_PIPELINE cycles before.
  localparam int INIT_PIPELINE = 5;
  logic [INIT_PIPELINE:0] init_seen;

  // Start-up after a controller reset
  longint      released_at;
  int          startup_step;
  bit          in_reset;
  longint      reset_at;

  // Data
  logic [511:0] line_data [logic [29:0]];
  logic [63:0]  line_written [logic [29:0]];

  typedef struct {
    location_t    location;
    longint       command_cycle;
    longint       due;
    bit           optional;
    logic [511:0] data;
    logic [63:0]  written;
    logic [8:0]   handle;
  } burst_t;

  burst_t write_bursts [$];
  burst_t read_bursts [$];

  longint cycle;

  function automatic void violation(string message);
    fail($sformatf("DRAM subchannel %0d cycle %0d: %s", SUBCHANNEL, cycle, message));
  endfunction

  function automatic void peek(location_t location, output logic [511:0] data, output logic [63:0] written);
    if (line_written.exists(location)) begin
      data = line_data[location];
      written = line_written[location];
    end else begin
      data = '0;
      written = '0;
    end
  endfunction

  function automatic bit location_in_flight(location_t location);
    foreach (write_bursts[index])
      if (write_bursts[index].location == location)
        return 1;
    return 0;
  endfunction

  // Rules for a command in cycle at, against the commands seen so far. Each gives
  // the first rule broken, or an empty string.
  function automatic string rank_problem(logic rank, longint at, string what);
    if (at < rank_refresh_until[rank])
      return $sformatf("%s to rank %0d within T_RFC of its REFab", what, rank);
    return "";
  endfunction

  function automatic string bank_problem(int bank, longint at, string what);
    if (at < refreshing_until[bank])
      return $sformatf("%s to %s within T_RFCSB of its same-bank refresh", what, bank_name(bank));
    return "";
  endfunction

  function automatic string precharge_timing_problem(int bank, longint at, string what);
    if (at < activated_at[bank] + longint'(timing.t_ras))
      return $sformatf("%s to %s %0d cycles after ACT, T_RAS is %0d", what, bank_name(bank),
                       at - activated_at[bank], timing.t_ras);
    if (at < read_at[bank] + longint'(timing.t_rtp))
      return $sformatf("%s to %s %0d cycles after RD, T_RTP is %0d", what, bank_name(bank),
                       at - read_at[bank], timing.t_rtp);
    if (at < written_at[bank] + longint'(timing.t_wrpre))
      return $sformatf("%s to %s %0d cycles after WR, T_WRPRE is %0d", what, bank_name(bank),
                       at - written_at[bank], timing.t_wrpre);
    return "";
  endfunction

  function automatic string activate_problem(int bank, longint at);
    int rank;
    int group;
    string problem;
    rank = bank / 32;
    group = (bank / 4) % 8;
    problem = rank_problem(1'(rank), at, "ACT");
    if (problem == "")
      problem = bank_problem(bank, at, "ACT");
    if (problem != "")
      return problem;
    if (bank_open[bank])
      return $sformatf("ACT to open %s", bank_name(bank));
    if (at < closed_at[bank] + longint'(timing.t_rp))
      return $sformatf("ACT to %s %0d cycles after it closed, T_RP is %0d", bank_name(bank),
                       at - closed_at[bank], timing.t_rp);
    for (int other = 0; other < 8; other++) begin
      longint gap;
      gap = other == group ? longint'(timing.t_rrd_l) : longint'(timing.t_rrd_s);
      if (at < last_activate[rank][other] + gap)
        return $sformatf("ACT to %s %0d cycles after ACT to BG %0d, T_RRD_%s is %0d", bank_name(bank),
                         at - last_activate[rank][other], other, other == group ? "L" : "S", gap);
    end
    if (at < activate_history[rank][0] + longint'(timing.t_faw))
      return $sformatf("fifth ACT to rank %0d within %0d cycles, T_FAW is %0d", rank,
                       at - activate_history[rank][0], timing.t_faw);
    if (activation_count[bank] >= int'(timing.raammt))
      return $sformatf("ACT to %s with its activation count %0d at RAAMMT %0d", bank_name(bank),
                       activation_count[bank], timing.raammt);
    return "";
  endfunction

  function automatic string column_problem(command_kind_t kind, int bank, longint at);
    int rank;
    int group;
    string name;
    string problem;
    rank = bank / 32;
    group = (bank / 4) % 8;
    name = command_name(kind);
    problem = rank_problem(1'(rank), at, name);
    if (problem == "")
      problem = bank_problem(bank, at, name);
    if (problem != "")
      return problem;
    if (!bank_open[bank])
      return $sformatf("%s to closed %s", name, bank_name(bank));
    if (at < activated_at[bank] + longint'(timing.t_rcd))
      return $sformatf("%s to %s %0d cycles after ACT, T_RCD is %0d", name, bank_name(bank),
                       at - activated_at[bank], timing.t_rcd);
    for (int other = 0; other < 8; other++) begin
      longint gap;
      gap = other == group ? longint'(timing.t_ccd_l) : longint'(timing.t_ccd_s);
      if (at < last_column[rank][other] + gap)
        return $sformatf("%s to %s %0d cycles after a CAS to BG %0d, T_CCD_%s is %0d", name,
                         bank_name(bank), at - last_column[rank][other], other, other == group ? "L" : "S", gap);
      if (kind == CMD_RD) begin
        gap = other == group ? longint'(timing.t_wtr_l) : longint'(timing.t_wtr_s);
        if (at < last_write[rank][other] + gap)
          return $sformatf("RD to %s %0d cycles after WR to BG %0d, T_WTR_%s is %0d", bank_name(bank),
                           at - last_write[rank][other], other, other == group ? "L" : "S", gap);
      end
    end
    if (at < last_rank_column[1 - rank] + longint'(timing.t_rank))
      return $sformatf("%s to rank %0d %0d cycles after a CAS to the other rank, T_RANK is %0d", name,
                       rank, at - last_rank_column[1 - rank], timing.t_rank);
    if (kind == CMD_WR && at < last_read_any + longint'(timing.t_rtw))
      return $sformatf("WR %0d cycles after RD, T_RTW is %0d", at - last_read_any, timing.t_rtw);
    return "";
  endfunction

  function automatic string precharge_problem(int bank, longint at);
    string problem;
    problem = rank_problem(1'(bank / 32), at, "PREpb");
    if (problem == "")
      problem = bank_problem(bank, at, "PREpb");
    if (problem != "")
      return problem;
    if (!bank_open[bank])
      return $sformatf("PREpb to closed %s", bank_name(bank));
    return precharge_timing_problem(bank, at, "PREpb");
  endfunction

  function automatic void report(string problem);
    if (problem != "")
      violation(problem);
  endfunction

  function automatic void check_closed_for_refresh(int bank, string what);
    if (bank_open[bank])
      violation($sformatf("%s with %s open", what, bank_name(bank)));
    else if (cycle < closed_at[bank] + longint'(timing.t_rp))
      violation($sformatf("%s %0d cycles after %s closed, T_RP is %0d", what, cycle - closed_at[bank],
                          bank_name(bank), timing.t_rp));
  endfunction

  function automatic void reduce_activations(int bank);
    activation_count[bank] = activation_count[bank] > int'(timing.raaimt)
                           ? activation_count[bank] - int'(timing.raaimt) : 0;
  endfunction

  // Refresh account of a freshly initialised DRAM
  function automatic void restart_refresh_account();
    due_interval = longint'(refresh_interval);
    for (int rank = 0; rank < 2; rank++) begin
      refresh_quarters[rank] = 0;
      phase_low[rank] = -due_interval + 1;
      phase_high[rank] = due_interval + 64;
      debt_checked[rank] = refresh_enable;
    end
    interval_changes = 0;
    interval_seen = refresh_interval;
    refresh_enable_seen = refresh_enable;
    account_start = cycle;
  endfunction

  // Every bank closed and the refresh state afresh
  function automatic void initialise_dram();
    for (int bank = 0; bank < 64; bank++) begin
      bank_open[bank] = 0;
      activation_count[bank] = 0;
    end
    for (int rank = 0; rank < 2; rank++)
      next_refresh_bank[rank] = 0;
    restart_refresh_account();
  endfunction

  // Controller state that restarts with the scheduler
  function automatic void restart_controller_view();
    for (int rank = 0; rank < 2; rank++) begin
      all_bank_refreshes[rank] = 0;
      same_bank_refreshes[rank] = 0;
    end
    released_at = cycle;
    queued.delete();
    line_column.delete();
    startup_step = 0;
    startup_done = 0;
    reads = 0;
    writes = 0;
    activates = 0;
    refreshes = 0;
    refresh_managements = 0;
  endfunction

  initial begin
    cycle = 0;
    for (int bank = 0; bank < 64; bank++) begin
      bank_open[bank] = 0;
      open_row[bank] = 0;
      activated_at[bank] = NEVER;
      read_at[bank] = NEVER;
      written_at[bank] = NEVER;
      closed_at[bank] = NEVER;
      refreshing_until[bank] = NEVER;
      activation_count[bank] = 0;
    end
    for (int rank = 0; rank < 2; rank++) begin
      rank_refresh_until[rank] = NEVER;
      last_rank_column[rank] = NEVER;
      for (int index = 0; index < 4; index++)
        activate_history[rank][index] = NEVER;
      for (int group = 0; group < 8; group++) begin
        last_activate[rank][group] = NEVER;
        last_column[rank][group] = NEVER;
        last_write[rank][group] = NEVER;
      end
    end
    last_read_any = NEVER;
    last_command = 0;
    batch_possible = 0;
    picks_checked = 0;
    precharge_choices = 0;
    in_reset = 0;
    reset_at = NEVER;
    column_total = 0;
    startup_done = 0;
    startup_step = 2;
    released_at = 0;
    init_seen = '0;
    account_start = 0;
    interval_changes = 0;
    due_interval = RESET_T_REFI;
    interval_seen = RESET_T_REFI;
    refresh_enable_seen = 1;
    reads = 0;
    writes = 0;
    activates = 0;
    refreshes = 0;
    refresh_managements = 0;
    for (int rank = 0; rank < 2; rank++) begin
      next_refresh_bank[rank] = 0;
      refresh_quarters[rank] = 0;
      phase_low[rank] = 0;
      phase_high[rank] = 0;
      debt_checked[rank] = 0;
      all_bank_refreshes[rank] = 0;
      same_bank_refreshes[rank] = 0;
    end
  end

  // Command rules
  function automatic void execute(command_t command);
    int bank;
    int rank;
    int group;
    bit reached;
    rank = int'(command.rank);
    group = int'(command.bank_group);
    bank = bank_index(command.rank, command.bank_group, command.bank);

    if (init_seen[INIT_PIPELINE] !== 1'b1)
      violation($sformatf("%s with init_complete 0 %0d cycles before", command_name(command.kind), INIT_PIPELINE));

    // Start-up sequence: PREab to rank 0, then to rank 1
    if (startup_step < 2) begin
      if (command.kind != CMD_PREAB || rank != startup_step)
        violation($sformatf("%s to rank %0d where the start-up PREab to rank %0d was due",
                            command_name(command.kind), rank, startup_step));
      if (startup_step == 0 && cycle - released_at < 310 + 51)
        violation($sformatf("start-up PREab %0d cycles after reset, T_RFC + T_WRPRE is 361",
                            cycle - released_at));
      // The first ACT after a reset waits T_RP after its rank's PREab, even to a closed bank
      for (int other = 32 * rank; other < 32 * rank + 32; other++)
        if (command.kind == CMD_PREAB && !bank_open[other] && closed_at[other] < cycle)
          closed_at[other] = cycle;
      startup_step++;
      if (startup_step == 2)
        startup_done = 1;
    end

    case (command.kind)
      CMD_ACT: begin
        report(activate_problem(bank, cycle));
        for (int index = 0; index < 3; index++)
          activate_history[rank][index] = activate_history[rank][index + 1];
        activate_history[rank][3] = cycle;
        last_activate[rank][group] = cycle;
        bank_open[bank] = 1;
        open_row[bank] = command.row;
        activated_at[bank] = cycle;
        read_at[bank] = NEVER;
        written_at[bank] = NEVER;
        activation_count[bank]++;
        activates++;
      end

      CMD_RD, CMD_WR: begin
        burst_t burst;
        string name;
        name = command_name(command.kind);
        report(column_problem(command.kind, bank, cycle));

        burst.location.rank = command.rank;
        burst.location.bank_group = command.bank_group;
        burst.location.bank = command.bank;
        burst.location.row = open_row[bank];
        burst.location.column = command.column;
        burst.command_cycle = cycle;
        burst.optional = in_reset;
        burst.handle = 0;
        if (command.kind == CMD_RD) begin
          if (location_in_flight(burst.location))
            violation("RD of a line whose write data has not arrived yet");
          peek(burst.location, burst.data, burst.written);
          burst.due = cycle + longint'(timing.rl);
          read_bursts.push_back(burst);
          read_at[bank] = cycle;
          last_read_any = cycle;
          reads++;
        end else begin
          write_event_t write_event;
          write_event.subchannel = SUBCHANNEL;
          write_event.location = burst.location;
          write_event.command_cycle = cycle;
          write_events.push_back(write_event);
          burst.data = '0;
          burst.written = '0;
          burst.due = cycle + longint'(timing.wl);
          write_bursts.push_back(burst);
          written_at[bank] = cycle;
          last_write[rank][group] = cycle;
          writes++;
        end
        last_column[rank][group] = cycle;
        last_rank_column[rank] = cycle;
        column_total++;

        if (bank_open[bank] && command.auto_precharge) begin
          longint column_gap;
          column_gap = command.kind == CMD_RD ? longint'(timing.t_rtp) : longint'(timing.t_wrpre);
          bank_open[bank] = 0;
          closed_at[bank] = cycle + column_gap;
          if (closed_at[bank] < activated_at[bank] + longint'(timing.t_ras))
            closed_at[bank] = activated_at[bank] + longint'(timing.t_ras);
          // Write recovery of an earlier WR to the bank holds the close back too
          if (closed_at[bank] < written_at[bank] + longint'(timing.t_wrpre))
            closed_at[bank] = written_at[bank] + longint'(timing.t_wrpre);
        end
      end

      CMD_PREPB: begin
        report(precharge_problem(bank, cycle));
        bank_open[bank] = 0;
        closed_at[bank] = cycle;
      end

      CMD_PREAB: begin
        report(rank_problem(command.rank, cycle, "PREab"));
        for (int other = 32 * rank; other < 32 * rank + 32; other++) begin
          report(bank_problem(other, cycle, "PREab"));
          if (bank_open[other]) begin
            report(precharge_timing_problem(other, cycle, "PREab"));
            bank_open[other] = 0;
            closed_at[other] = cycle;
          end
        end
      end

      CMD_REFAB: begin
        report(rank_problem(command.rank, cycle, "REFab"));
        for (int other = 32 * rank; other < 32 * rank + 32; other++) begin
          report(bank_problem(other, cycle, "REFab"));
          check_closed_for_refresh(other, "REFab");
          reduce_activations(other);
        end
        rank_refresh_until[rank] = cycle + longint'(timing.t_rfc);
        refresh_quarters[rank] += 4;
        all_bank_refreshes[rank]++;
        refreshes++;
      end

      CMD_REFSB, CMD_RFMSB: begin
        string name;
        name = command_name(command.kind);
        report(rank_problem(command.rank, cycle, name));
        reached = 0;
        for (int other_group = 0; other_group < 8; other_group++) begin
          int other;
          other = bank_index(command.rank, 3'(other_group), command.bank);
          report(bank_problem(other, cycle, name));
          check_closed_for_refresh(other, name);
          if (activation_count[other] >= int'(timing.raaimt))
            reached = 1;
        end
        if (command.kind == CMD_RFMSB && !reached)
          violation($sformatf("RFMsb to rank %0d BA %0d, where no bank has reached RAAIMT %0d", rank,
                              command.bank, timing.raaimt));
        if (command.kind == CMD_REFSB) begin
          if (int'(command.bank) != next_refresh_bank[rank])
            violation($sformatf("REFsb to rank %0d BA %0d, where BA %0d was next", rank, command.bank,
                                next_refresh_bank[rank]));
          next_refresh_bank[rank] = (int'(command.bank) + 1) % 4;
          refresh_quarters[rank] += 1;
          same_bank_refreshes[rank]++;
        end else begin
          refresh_managements++;
        end
        for (int other_group = 0; other_group < 8; other_group++) begin
          int other;
          other = bank_index(command.rank, 3'(other_group), command.bank);
          refreshing_until[other] = cycle + longint'(timing.t_rfcsb);
          reduce_activations(other);
        end
        refreshes++;
      end

      default: ;
    endcase
  endfunction

  // Refresh debt in quarters: 4 per due event, less 4 per REFab and 1 per REFsb, held within -8..16
  function automatic void check_debt();
    longint elapsed;
    longint need;
    longint limit;
    if (refresh_enable !== 1'b1 && refresh_enable_seen) begin
      debt_checked[0] = 0;
      debt_checked[1] = 0;
    end
    refresh_enable_seen = refresh_enable === 1'b1;
    elapsed = cycle - account_start;

    // A new interval may take up to one old interval to apply, so the first change after a reset
    // reopens the phase range; a later change ends the check until the next reset.
    if (refresh_interval !== interval_seen) begin
      if (interval_changes == 0 && elapsed < 4000) begin
        for (int rank = 0; rank < 2; rank++) begin
          phase_low[rank] = -longint'(refresh_interval) + 1;
          phase_high[rank] = elapsed + due_interval + longint'(refresh_interval) + 64;
        end
        due_interval = longint'(refresh_interval);
      end else begin
        debt_checked[0] = 0;
        debt_checked[1] = 0;
      end
      interval_changes++;
      interval_seen = refresh_interval;
    end
    for (int rank = 0; rank < 2; rank++) begin
      if (!debt_checked[rank])
        continue;
      limit = (refresh_quarters[rank] + 16) / 4;
      if (elapsed - limit * due_interval + 1 - DEBT_SLACK > phase_low[rank])
        phase_low[rank] = elapsed - limit * due_interval + 1 - DEBT_SLACK;
      need = (refresh_quarters[rank] - 8 + 3) / 4;
      if (refresh_quarters[rank] > 8 && elapsed - (need - 1) * due_interval + DEBT_SLACK < phase_high[rank])
        phase_high[rank] = elapsed - (need - 1) * due_interval + DEBT_SLACK;
      if (phase_low[rank] > phase_high[rank]) begin
        violation($sformatf("rank %0d refresh debt left -8..16 quarters: %0d quarters refreshed in %0d cycles at T_REFI %0d",
                            rank, refresh_quarters[rank], elapsed, due_interval));
        debt_checked[rank] = 0;
      end
    end
  endfunction

  // Data bursts
  function automatic void check_data();
    burst_t burst;
    bit write_expected;
    bit read_expected;

    if (dfi_wrdata_en === 1'b1 && dfi_rddata_en === 1'b1)
      violation("write and read data enables in the same cycle");

    write_expected = 0;
    while (write_bursts.size() > 0 && write_bursts[0].due + 1 < cycle) begin
      if (!write_bursts[0].optional)
        violation($sformatf("write data of the WR at cycle %0d missing", write_bursts[0].command_cycle));
      void'(write_bursts.pop_front());
    end
    if (write_bursts.size() > 0 && (write_bursts[0].due == cycle || write_bursts[0].due + 1 == cycle)) begin
      burst = write_bursts[0];
      if (dfi_wrdata_en === 1'b1) begin
        logic [511:0] data;
        logic [63:0]  written;
        int           half;
        write_expected = 1;
        half = burst.due == cycle ? 0 : 1;
        peek(burst.location, data, written);
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (!dfi_wrdata_mask[byte_index]) begin
            data[8*(32*half + byte_index) +: 8] = dfi_wrdata[8*byte_index +: 8];
            written[32*half + byte_index] = 1;
          end
        line_data[burst.location] = data;
        line_written[burst.location] = written;
      end else if (!burst.optional) begin
        violation($sformatf("write data enable low in beat %0d of the WR at cycle %0d",
                            burst.due == cycle ? 0 : 1, burst.command_cycle));
      end
      if (burst.due + 1 == cycle)
        void'(write_bursts.pop_front());
    end
    if (dfi_wrdata_en === 1'b1 && !write_expected)
      violation("write data enable with no WR due");

    read_expected = 0;
    while (read_bursts.size() > 0 && read_bursts[0].due + 1 < cycle) begin
      if (!read_bursts[0].optional)
        violation($sformatf("read data enable of the RD at cycle %0d missing", read_bursts[0].command_cycle));
      void'(read_bursts.pop_front());
    end
    if (read_bursts.size() > 0 && (read_bursts[0].due == cycle || read_bursts[0].due + 1 == cycle)) begin
      if (dfi_rddata_en === 1'b1) begin
        read_expected = 1;
        if (read_bursts[0].due == cycle) begin
          read_event_t read_event;
          read_bursts[0].handle = dfi_rddata_handle;
          read_event.subchannel = SUBCHANNEL;
          read_event.location = read_bursts[0].location;
          read_event.handle = dfi_rddata_handle;
          read_event.data = read_bursts[0].data;
          read_event.written = read_bursts[0].written;
          read_event.command_cycle = read_bursts[0].command_cycle;
          read_event.burst_cycle = cycle;
          if (!read_bursts[0].optional)
            read_events.push_back(read_event);
        end else if (dfi_rddata_handle !== read_bursts[0].handle) begin
          violation($sformatf("read handle changed from %h to %h inside the burst of the RD at cycle %0d",
                              read_bursts[0].handle, dfi_rddata_handle, read_bursts[0].command_cycle));
        end
      end else if (!read_bursts[0].optional) begin
        violation($sformatf("read data enable low in beat %0d of the RD at cycle %0d",
                            read_bursts[0].due == cycle ? 0 : 1, read_bursts[0].command_cycle));
      end
      if (read_bursts[0].due + 1 == cycle)
        void'(read_bursts.pop_front());
    end
    if (dfi_rddata_en === 1'b1 && !read_expected)
      violation("read data enable with no RD due");
  endfunction


  // Pick order
  // While the bench enables it, the requests of this subchannel are followed from
  // acceptance to their column command, and each command is held to the scheduling
  // rules: urgent first, then oldest, reads ahead of writes outside a batch, no
  // column command under an older urgent entry, the auto-precharge choice, and no
  // idle cycle while an entry could issue. Port timing is not exact here, so a
  // request counts as queued ARRIVAL + PICK_SLACK cycles after it could pass the
  // router, and as able to issue once its next command has been legal for
  // PICK_SLACK cycles.
  localparam longint ARRIVAL = 8;
  localparam longint PICK_SLACK = 2;
  localparam longint SURELY_QUEUED = 16;

  typedef struct {
    arrival_t request;
    bit       uncertain;
    longint   visible;
  } queued_t;

  queued_t     queued [$];
  longint      line_column [logic [29:0]];
  longint      last_command;
  bit          batch_possible;
  int          picks_checked;
  int          precharge_choices;

  function automatic int request_bank(arrival_t request);
    return bank_index(request.location.rank, request.location.bank_group, request.location.bank);
  endfunction

  // A read may overtake the port's queued writes, and the router may pass the other
  // port's request first, so only a clear lead makes one request the older.
  function automatic bit surely_older(arrival_t first, arrival_t second);
    if (first.port == second.port)
      return first.accepted < second.accepted &&
             (!first.write || second.write || first.accepted + 12 < second.accepted);
    return first.accepted + (first.write ? 12 : 4) < second.accepted;
  endfunction

  // A port passes its requests to a subchannel in order, but for reads that
  // overtake its queued writes. Other ports' requests count once they could have
  // arrived, and only while the bench keeps the other subchannels idle.
  function automatic bit arrived_before(queued_t entry, arrival_t later);
    if (entry.request.port == later.port && entry.request.accepted < later.accepted &&
        (!entry.request.write || later.write))
      return 1;
    return order_checking[SUBCHANNEL] && !entry.uncertain && entry.visible >= 0 &&
           entry.visible + SURELY_QUEUED - ARRIVAL <= cycle && surely_older(entry.request, later);
  endfunction

  // In its queue for long enough that the pick has seen it, younger or not
  function automatic bit surely_queued(queued_t entry);
    return order_checking[SUBCHANNEL] && entry.visible >= 0 && entry.visible + SURELY_QUEUED - ARRIVAL <= cycle;
  endfunction

  function automatic bit qos_urgent(arrival_t request);
    return 16'(request.qos) >= timing.urgent_qos || timing.age_limit == 0;
  endfunction

  function automatic bit same_request(arrival_t first, arrival_t second);
    return first.port == second.port && first.accepted == second.accepted;
  endfunction

  // A request waits for every earlier one to its line
  function automatic bit waits_for_line(queued_t entry, longint at);
    if (line_column.exists(entry.request.location) && at - line_column[entry.request.location] < PICK_SLACK + 3)
      return 1;
    foreach (queued[index])
      if (queued[index].request.location == entry.request.location &&
          !same_request(queued[index].request, entry.request) && !surely_older(entry.request, queued[index].request))
        return 1;
    return 0;
  endfunction

  // An urgent request makes the older entries of its line urgent once it is queued
  function automatic bit possibly_lifted(queued_t entry);
    foreach (queued[index])
      if (queued[index].request.location == entry.request.location &&
          !same_request(queued[index].request, entry.request) && qos_urgent(queued[index].request) &&
          !surely_older(queued[index].request, entry.request))
        return 1;
    return 0;
  endfunction

  function automatic longint lifted_since(queued_t entry);
    longint since;
    since = 64'h7fff_ffff_ffff;
    foreach (queued[index])
      if (queued[index].request.location == entry.request.location &&
          !same_request(queued[index].request, entry.request) && qos_urgent(queued[index].request) &&
          queued[index].visible >= 0 && queued[index].visible < since && arrived_before(entry, queued[index].request))
        since = queued[index].visible;
    return since;
  endfunction

  function automatic bit surely_urgent(queued_t entry, longint at);
    return qos_urgent(entry.request) || at - PICK_SLACK >= lifted_since(entry) ||
           at - PICK_SLACK >= entry.request.accepted + longint'(timing.age_limit) + 10;
  endfunction

  function automatic bit surely_not_urgent(queued_t entry, longint at);
    return !qos_urgent(entry.request) && !possibly_lifted(entry) && at < entry.request.accepted + longint'(timing.age_limit);
  endfunction

  // Among urgent entries the older one that also turned urgent first is ahead
  function automatic longint urgent_since(queued_t entry);
    longint since;
    since = qos_urgent(entry.request) ? entry.request.accepted : entry.request.accepted + longint'(timing.age_limit);
    return lifted_since(entry) < since ? lifted_since(entry) : since;
  endfunction

  function automatic bit has_follower(queued_t entry);
    foreach (queued[index])
      if (queued[index].request.location == entry.request.location &&
          surely_older(entry.request, queued[index].request))
        return 1;
    return 0;
  endfunction

  // Whether the rules alone put the first entry ahead of the second: 2 by urgency
  // or age, 1 as a read over a write outside a batch, 0 if they need not
  function automatic int surely_ahead(queued_t first, queued_t second, longint at);
    bit same_kind;
    same_kind = first.request.write == second.request.write;
    if (surely_urgent(first, at) && surely_not_urgent(second, at))
      return 2;
    if (surely_not_urgent(first, at) && surely_not_urgent(second, at)) begin
      if (same_kind)
        return surely_older(first.request, second.request) ? 2 : 0;
      if (first.request.write || batch_possible || has_follower(second))
        return 0;
      return surely_older(first.request, second.request) ? 2 : 1;
    end
    if (same_kind && surely_urgent(first, at) && surely_urgent(second, at) &&
        surely_older(first.request, second.request) &&
        (qos_urgent(first.request) == qos_urgent(second.request) || urgent_since(first) + 12 < urgent_since(second)))
      return 2;
    return 0;
  endfunction

  // Next command of a request and the first rule that it would break at cycle at
  function automatic string next_problem(arrival_t request, longint at);
    int bank;
    bank = request_bank(request);
    if (bank_open[bank] && open_row[bank] == request.location.row)
      return column_problem(request.write ? CMD_WR : CMD_RD, bank, at);
    if (bank_open[bank])
      return precharge_problem(bank, at);
    return activate_problem(bank, at);
  endfunction

  // Able to issue: queued, ahead of every other entry of its bank, and its command
  // legal for a while
  function automatic bit can_issue(int position, longint at, longint slack);
    int bank;
    queued_t entry;
    entry = queued[position];
    if (entry.uncertain || entry.visible < 0 || entry.visible + PICK_SLACK > at || waits_for_line(entry, at))
      return 0;
    bank = request_bank(entry.request);
    foreach (queued[index])
      if (index != position && request_bank(queued[index].request) == bank &&
          surely_ahead(entry, queued[index], at) != 2)
        return 0;
    return next_problem(entry.request, at - slack) == "";
  endfunction

  function automatic string entry_name(queued_t entry);
    return $sformatf("%s of %s row %0d column %0d (port %0d, QoS %0d, accepted at cycle %0d)",
                     entry.request.write ? "write" : "read",
                     bank_name(request_bank(entry.request)), entry.request.location.row,
                     entry.request.location.column, entry.request.port, entry.request.qos, entry.request.accepted);
  endfunction

  function automatic void take_arrivals();
    while (arrivals[SUBCHANNEL].size() > 0) begin
      queued_t entry;
      entry.request = arrivals[SUBCHANNEL].pop_front();
      entry.uncertain = 0;
      entry.visible = -1;
      queued.push_back(entry);
    end
  endfunction

  // The router holds a request while its queue has no credit or its rank has 12
  // entries there, so a request counts as queued only ARRIVAL cycles after the
  // older ones of its kind last left room for it. A port's writes follow each
  // other at the rate of its write data, two beats each.
  longint write_path [2];

  function automatic void follow_arrivals();
    foreach (queued[index])
      if (queued[index].visible < 0) begin
        int kind_ahead;
        int rank_ahead;
        kind_ahead = 0;
        rank_ahead = 0;
        foreach (queued[other])
          if (other != index && queued[other].request.write == queued[index].request.write &&
              queued[other].request.accepted <= queued[index].request.accepted) begin
            kind_ahead++;
            if (queued[other].request.location.rank == queued[index].request.location.rank)
              rank_ahead++;
          end
        if (kind_ahead < 15 && rank_ahead < 11) begin
          longint visible;
          visible = (queued[index].request.accepted > cycle ? queued[index].request.accepted : cycle) + ARRIVAL;
          if (queued[index].request.write) begin
            if (visible < write_path[queued[index].request.port] + 2)
              visible = write_path[queued[index].request.port] + 2;
            write_path[queued[index].request.port] = visible;
          end
          queued[index].visible = visible;
        end
      end
  endfunction

  // Requests that an entry command serves: the ACT's or PREpb's bank, or the CAS's line
  function automatic void served(command_t command, output int chosen [$]);
    int bank;
    location_t location;
    chosen.delete();
    bank = bank_index(command.rank, command.bank_group, command.bank);
    location.rank = command.rank;
    location.bank_group = command.bank_group;
    location.bank = command.bank;
    location.row = open_row[bank];
    location.column = command.column;
    foreach (queued[index]) begin
      arrival_t request;
      request = queued[index].request;
      case (command.kind)
        CMD_ACT:   if (request_bank(request) == bank && request.location.row == command.row) chosen.push_back(index);
        CMD_PREPB: if (request_bank(request) == bank && request.location.row != open_row[bank]) chosen.push_back(index);
        CMD_RD:    if (!request.write && request.location == location && chosen.size() == 0) chosen.push_back(index);
        CMD_WR:    if (request.write && request.location == location) chosen.push_back(index);
        default: ;
      endcase
    end
  endfunction

  function automatic bit listed(int index, int list [$]);
    foreach (list[position])
      if (list[position] == index)
        return 1;
    return 0;
  endfunction

  function automatic void check_pick(command_t command);
    int chosen [$];
    int bank;
    bit found;
    bank = bank_index(command.rank, command.bank_group, command.bank);
    served(command, chosen);
    if (chosen.size() == 0)
      return;

    if (order_checking[SUBCHANNEL]) begin
      picks_checked++;
      // A request that the rules put ahead by urgency or age is taken as soon as its
      // command is legal. Reads over writes allow for the batching flags, which
      // follow the ready bits a cycle late.
      foreach (queued[index]) begin
        int ahead;
        if (listed(index, chosen))
          continue;
        ahead = 2;
        foreach (chosen[pick]) begin
          int rule;
          rule = surely_ahead(queued[index], queued[chosen[pick]], cycle);
          ahead = rule < ahead ? rule : ahead;
        end
        if (ahead > 0 && can_issue(index, cycle, ahead == 2 ? 0 : PICK_SLACK)) begin
          violation($sformatf("%s for the %s, while the %s could issue and is ahead of it", command_name(command.kind),
                              entry_name(queued[chosen[0]]), entry_name(queued[index])));
          break;
        end
      end
    end

    // No younger entry's column command to the bank of an urgent one
    if (is_column(command.kind))
      foreach (queued[index]) begin
        bit older;
        if (listed(index, chosen) || request_bank(queued[index].request) != bank || !qos_urgent(queued[index].request))
          continue;
        older = 1;
        foreach (chosen[pick])
          if (!arrived_before(queued[index], queued[chosen[pick]].request))
            older = 0;
        if (older)
          violation($sformatf("%s for the %s on the bank of the older urgent %s", command_name(command.kind),
                              entry_name(queued[chosen[0]]), entry_name(queued[index])));
      end

    // Auto-precharge exactly when no other queued entry is to the bank and row
    if (is_column(command.kind)) begin
      bit hit_possible;
      bit hit_queued;
      hit_possible = 0;
      hit_queued = 0;
      foreach (queued[index])
        if (!listed(index, chosen) && request_bank(queued[index].request) == bank &&
            queued[index].request.location.row == open_row[bank]) begin
          hit_possible = 1;
          if (!queued[index].uncertain && (arrived_before(queued[index], queued[chosen[0]].request) ||
                                           surely_queued(queued[index])))
            hit_queued = 1;
        end
      precharge_choices++;
      if (hit_queued && command.auto_precharge)
        violation($sformatf("%s for the %s with auto-precharge, while another request to its row is queued",
                            command_name(command.kind), entry_name(queued[chosen[0]])));
      if (!hit_possible && !command.auto_precharge)
        violation($sformatf("%s for the %s without auto-precharge, with no other request to its row",
                            command_name(command.kind), entry_name(queued[chosen[0]])));
    end
  endfunction

  // Between commands: no entry may be left waiting that could issue
  function automatic void check_idle();
    bit other_kind [2];
    if (!order_checking[SUBCHANNEL] || cycle - last_command <= PICK_SLACK + 3)
      return;
    other_kind[0] = 0;
    other_kind[1] = 0;
    foreach (queued[index])
      if (!queued[index].uncertain && next_problem(queued[index].request, cycle + 2) == "")
        other_kind[queued[index].request.write ? 0 : 1] = 1;
    foreach (queued[index])
      if (can_issue(index, cycle, PICK_SLACK) &&
          (surely_urgent(queued[index], cycle) || !other_kind[queued[index].request.write])) begin
        violation($sformatf("no command for %0d cycles while the %s could issue", cycle - last_command,
                            entry_name(queued[index])));
        last_command = cycle;
        break;
      end
  endfunction

  // After a column command its requests leave. A write accepted just before the
  // command may have merged into it or taken an entry of its own, so it stays as
  // uncertain until the next WR to its line.
  function automatic void retire(command_t command);
    int chosen [$];
    served(command, chosen);
    if (is_column(command.kind) && chosen.size() > 0) begin
      line_column[queued[chosen[0]].request.location] = cycle;
      for (int pick = chosen.size() - 1; pick >= 0; pick--)
        if (queued[chosen[pick]].request.write && !queued[chosen[pick]].uncertain &&
            queued[chosen[pick]].request.accepted + ARRIVAL > cycle)
          queued[chosen[pick]].uncertain = 1;
        else
          queued.delete(chosen[pick]);
    end
  endfunction

  function automatic void follow_picks(command_t command);
    if (!order_tracking[SUBCHANNEL] || in_reset) begin
      queued.delete();
      line_column.delete();
      arrivals[SUBCHANNEL].delete();
      write_path = '{NEVER, NEVER};
      batch_possible = 0;
      last_command = cycle;
      return;
    end
    take_arrivals();
    follow_arrivals();
    if (command.kind inside {CMD_ACT, CMD_RD, CMD_WR, CMD_PREPB})
      check_pick(command);
    else if (command.kind == CMD_NONE)
      check_idle();
    if (command.kind != CMD_NONE)
      last_command = cycle;
  endfunction

  function automatic int requests_waiting();
    int count;
    count = 0;
    foreach (queued[index])
      if (!queued[index].uncertain)
        count++;
    return count;
  endfunction

  function automatic void follow_batch();
    int writes_queued;
    writes_queued = 0;
    foreach (queued[index])
      if (queued[index].request.write && !queued[index].uncertain)
        writes_queued++;
    if (writes_queued + 2 >= (timing.wr_high < 16 ? int'(timing.wr_high) : 16))
      batch_possible = 1;
    else if (writes_queued == 0)
      batch_possible = 0;
  endfunction

  always @(posedge clk) begin
    command_t command;
    init_seen = {init_seen[INIT_PIPELINE-1:0], dfi_init_complete};
    if (judge) begin
      // Controller reset: bursts may finish for two cycles, then the port must be idle
      if (controller_reset_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_at = cycle;
          foreach (write_bursts[index])
            write_bursts[index].optional = 1;
          foreach (read_bursts[index])
            read_bursts[index].optional = 1;
        end
        if (cycle >= reset_at + 2) begin
          if (dfi_cs_n !== 8'hFF || dfi_address !== '0 || dfi_wrdata_en !== 1'b0 || dfi_rddata_en !== 1'b0)
            violation($sformatf("DFI not idle %0d cycles into reset", cycle - reset_at));
        end
      end else if (in_reset) begin
        in_reset = 0;
        restart_controller_view();
      end
      if (controller_reset_n !== 1'b1 && dfi_init_complete !== 1'b1)
        initialise_dram();

      command = decode_command(dfi_address, dfi_cs_n);
      if (command.kind == CMD_ILLEGAL)
        violation(command.problem);
      else if (command.problem != "")
        violation(command.problem);
      if (command.kind != CMD_ILLEGAL && startup_step >= 2)
        follow_picks(command);
      if (command.kind != CMD_NONE && command.kind != CMD_ILLEGAL)
        execute(command);
      if (command.kind != CMD_ILLEGAL && order_tracking[SUBCHANNEL] && !in_reset) begin
        retire(command);
        follow_batch();
      end
      check_data();
      if (!in_reset)
        check_debt();
    end
    cycle = cycle + 1;
  end

endmodule
