// Top-level testbench of bannerstone_sch
`timescale 1ns/1ps

module bannerstone_tb;
  import bench_pkg::*;
  import scoreboard_pkg::*;

  // Clocks and resets
  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  longint pclk_cycle;

  // Mesh ports
  logic         mesh0_req_valid, mesh1_req_valid;
  logic         mesh0_req_ready, mesh1_req_ready;
  logic         mesh0_req_write, mesh1_req_write;
  logic [39:0]  mesh0_req_addr, mesh1_req_addr;
  logic [7:0]   mesh0_req_source, mesh1_req_source;
  logic [11:0]  mesh0_req_tag, mesh1_req_tag;
  logic [3:0]   mesh0_req_qos, mesh1_req_qos;
  logic [511:0] mesh0_req_wdata, mesh1_req_wdata;
  logic [63:0]  mesh0_req_wstrb, mesh1_req_wstrb;
  logic         mesh0_rsp_valid, mesh1_rsp_valid;
  logic         mesh0_rsp_ready, mesh1_rsp_ready;
  logic         mesh0_rsp_write, mesh1_rsp_write;
  logic [7:0]   mesh0_rsp_source, mesh1_rsp_source;
  logic [11:0]  mesh0_rsp_tag, mesh1_rsp_tag;
  logic [7:0]   mesh0_rsp_slot, mesh1_rsp_slot;

  // DFI ports
  logic [55:0]  dfi_address [4];
  logic [7:0]   dfi_cs_n [4];
  logic         dfi_wrdata_en [4];
  logic [255:0] dfi_wrdata [4];
  logic [31:0]  dfi_wrdata_mask [4];
  logic         dfi_rddata_en [4];
  logic [8:0]   dfi_rddata_handle [4];
  logic         dfi_init_complete [4];

  // APB
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Test
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  bannerstone_sch dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .mesh0_req_valid      (mesh0_req_valid),
    .mesh0_req_ready      (mesh0_req_ready),
    .mesh0_req_write      (mesh0_req_write),
    .mesh0_req_addr       (mesh0_req_addr),
    .mesh0_req_source     (mesh0_req_source),
    .mesh0_req_tag        (mesh0_req_tag),
    .mesh0_req_qos        (mesh0_req_qos),
    .mesh0_req_wdata      (mesh0_req_wdata),
    .mesh0_req_wstrb      (mesh0_req_wstrb),
    .mesh0_rsp_valid      (mesh0_rsp_valid),
    .mesh0_rsp_ready      (mesh0_rsp_ready),
    .mesh0_rsp_write      (mesh0_rsp_write),
    .mesh0_rsp_source     (mesh0_rsp_source),
    .mesh0_rsp_tag        (mesh0_rsp_tag),
    .mesh0_rsp_slot       (mesh0_rsp_slot),
    .mesh1_req_valid      (mesh1_req_valid),
    .mesh1_req_ready      (mesh1_req_ready),
    .mesh1_req_write      (mesh1_req_write),
    .mesh1_req_addr       (mesh1_req_addr),
    .mesh1_req_source     (mesh1_req_source),
    .mesh1_req_tag        (mesh1_req_tag),
    .mesh1_req_qos        (mesh1_req_qos),
    .mesh1_req_wdata      (mesh1_req_wdata),
    .mesh1_req_wstrb      (mesh1_req_wstrb),
    .mesh1_rsp_valid      (mesh1_rsp_valid),
    .mesh1_rsp_ready      (mesh1_rsp_ready),
    .mesh1_rsp_write      (mesh1_rsp_write),
    .mesh1_rsp_source     (mesh1_rsp_source),
    .mesh1_rsp_tag        (mesh1_rsp_tag),
    .mesh1_rsp_slot       (mesh1_rsp_slot),
    .dfi0_address         (dfi_address[0]),
    .dfi0_cs_n            (dfi_cs_n[0]),
    .dfi0_wrdata_en       (dfi_wrdata_en[0]),
    .dfi0_wrdata          (dfi_wrdata[0]),
    .dfi0_wrdata_mask     (dfi_wrdata_mask[0]),
    .dfi0_rddata_en       (dfi_rddata_en[0]),
    .dfi0_rddata_handle   (dfi_rddata_handle[0]),
    .dfi0_init_complete   (dfi_init_complete[0]),
    .dfi1_address         (dfi_address[1]),
    .dfi1_cs_n            (dfi_cs_n[1]),
    .dfi1_wrdata_en       (dfi_wrdata_en[1]),
    .dfi1_wrdata          (dfi_wrdata[1]),
    .dfi1_wrdata_mask     (dfi_wrdata_mask[1]),
    .dfi1_rddata_en       (dfi_rddata_en[1]),
    .dfi1_rddata_handle   (dfi_rddata_handle[1]),
    .dfi1_init_complete   (dfi_init_complete[1]),
    .dfi2_address         (dfi_address[2]),
    .dfi2_cs_n            (dfi_cs_n[2]),
    .dfi2_wrdata_en       (dfi_wrdata_en[2]),
    .dfi2_wrdata          (dfi_wrdata[2]),
    .dfi2_wrdata_mask     (dfi_wrdata_mask[2]),
    .dfi2_rddata_en       (dfi_rddata_en[2]),
    .dfi2_rddata_handle   (dfi_rddata_handle[2]),
    .dfi2_init_complete   (dfi_init_complete[2]),
    .dfi3_address         (dfi_address[3]),
    .dfi3_cs_n            (dfi_cs_n[3]),
    .dfi3_wrdata_en       (dfi_wrdata_en[3]),
    .dfi3_wrdata          (dfi_wrdata[3]),
    .dfi3_wrdata_mask     (dfi_wrdata_mask[3]),
    .dfi3_rddata_en       (dfi_rddata_en[3]),
    .dfi3_rddata_handle   (dfi_rddata_handle[3]),
    .dfi3_init_complete   (dfi_init_complete[3]),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .mbist_start          (mbist_start),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

  // Parameters the bench has programmed, as the DRAM models check them
  dram_timing_t timing [4];
  logic [15:0]  refresh_interval;
  logic         refresh_enable;
  logic         judge;

  logic         startup_done [4];
  longint       column_total [4];
  logic [31:0]  dram_reads [4];
  logic [31:0]  dram_writes [4];
  logic [31:0]  dram_activates [4];
  logic [31:0]  dram_refreshes [4];
  logic [31:0]  dram_refresh_managements [4];
  logic [1:0][31:0] dram_all_bank_refreshes [4];
  logic [1:0][31:0] dram_same_bank_refreshes [4];

  ddr5_dfi_model #(.SUBCHANNEL(0)) u_dram0 (
    .clk (clk), .judge (judge), .controller_reset_n (rst_n), .timing (timing[0]),
    .refresh_interval (refresh_interval), .refresh_enable (refresh_enable),
    .dfi_address (dfi_address[0]), .dfi_cs_n (dfi_cs_n[0]), .dfi_wrdata_en (dfi_wrdata_en[0]),
    .dfi_wrdata (dfi_wrdata[0]), .dfi_wrdata_mask (dfi_wrdata_mask[0]), .dfi_rddata_en (dfi_rddata_en[0]),
    .dfi_rddata_handle (dfi_rddata_handle[0]), .dfi_init_complete (dfi_init_complete[0]),
    .startup_done (startup_done[0]), .column_total (column_total[0]), .reads (dram_reads[0]),
    .writes (dram_writes[0]), .activates (dram_activates[0]), .refreshes (dram_refreshes[0]),
    .refresh_managements (dram_refresh_managements[0]), .all_bank_refreshes (dram_all_bank_refreshes[0]),
    .same_bank_refreshes (dram_same_bank_refreshes[0])
  );

  ddr5_dfi_model #(.SUBCHANNEL(1)) u_dram1 (
    .clk (clk), .judge (judge), .controller_reset_n (rst_n), .timing (timing[1]),
    .refresh_interval (refresh_interval), .refresh_enable (refresh_enable),
    .dfi_address (dfi_address[1]), .dfi_cs_n (dfi_cs_n[1]), .dfi_wrdata_en (dfi_wrdata_en[1]),
    .dfi_wrdata (dfi_wrdata[1]), .dfi_wrdata_mask (dfi_wrdata_mask[1]), .dfi_rddata_en (dfi_rddata_en[1]),
    .dfi_rddata_handle (dfi_rddata_handle[1]), .dfi_init_complete (dfi_init_complete[1]),
    .startup_done (startup_done[1]), .column_total (column_total[1]), .reads (dram_reads[1]),
    .writes (dram_writes[1]), .activates (dram_activates[1]), .refreshes (dram_refreshes[1]),
    .refresh_managements (dram_refresh_managements[1]), .all_bank_refreshes (dram_all_bank_refreshes[1]),
    .same_bank_refreshes (dram_same_bank_refreshes[1])
  );

  ddr5_dfi_model #(.SUBCHANNEL(2)) u_dram2 (
    .clk (clk), .judge (judge), .controller_reset_n (rst_n), .timing (timing[2]),
    .refresh_interval (refresh_interval), .refresh_enable (refresh_enable),
    .dfi_address (dfi_address[2]), .dfi_cs_n (dfi_cs_n[2]), .dfi_wrdata_en (dfi_wrdata_en[2]),
    .dfi_wrdata (dfi_wrdata[2]), .dfi_wrdata_mask (dfi_wrdata_mask[2]), .dfi_rddata_en (dfi_rddata_en[2]),
    .dfi_rddata_handle (dfi_rddata_handle[2]), .dfi_init_complete (dfi_init_complete[2]),
    .startup_done (startup_done[2]), .column_total (column_total[2]), .reads (dram_reads[2]),
    .writes (dram_writes[2]), .activates (dram_activates[2]), .refreshes (dram_refreshes[2]),
    .refresh_managements (dram_refresh_managements[2]), .all_bank_refreshes (dram_all_bank_refreshes[2]),
    .same_bank_refreshes (dram_same_bank_refreshes[2])
  );

  ddr5_dfi_model #(.SUBCHANNEL(3)) u_dram3 (
    .clk (clk), .judge (judge), .controller_reset_n (rst_n), .timing (timing[3]),
    .refresh_interval (refresh_interval), .refresh_enable (refresh_enable),
    .dfi_address (dfi_address[3]), .dfi_cs_n (dfi_cs_n[3]), .dfi_wrdata_en (dfi_wrdata_en[3]),
    .dfi_wrdata (dfi_wrdata[3]), .dfi_wrdata_mask (dfi_wrdata_mask[3]), .dfi_rddata_en (dfi_rddata_en[3]),
    .dfi_rddata_handle (dfi_rddata_handle[3]), .dfi_init_complete (dfi_init_complete[3]),
    .startup_done (startup_done[3]), .column_total (column_total[3]), .reads (dram_reads[3]),
    .writes (dram_writes[3]), .activates (dram_activates[3]), .refreshes (dram_refreshes[3]),
    .refresh_managements (dram_refresh_managements[3]), .all_bank_refreshes (dram_all_bank_refreshes[3]),
    .same_bank_refreshes (dram_same_bank_refreshes[3])
  );

  mesh_requester #(.PORT(0)) u_mesh0 (
    .clk (clk), .judge (judge), .reset_n (rst_n), .cycle (cycle),
    .req_valid (mesh0_req_valid), .req_ready (mesh0_req_ready),
    .req_write (mesh0_req_write), .req_addr (mesh0_req_addr), .req_source (mesh0_req_source),
    .req_tag (mesh0_req_tag), .req_qos (mesh0_req_qos), .req_wdata (mesh0_req_wdata),
    .req_wstrb (mesh0_req_wstrb)
  );

  mesh_requester #(.PORT(1)) u_mesh1 (
    .clk (clk), .judge (judge), .reset_n (rst_n), .cycle (cycle),
    .req_valid (mesh1_req_valid), .req_ready (mesh1_req_ready),
    .req_write (mesh1_req_write), .req_addr (mesh1_req_addr), .req_source (mesh1_req_source),
    .req_tag (mesh1_req_tag), .req_qos (mesh1_req_qos), .req_wdata (mesh1_req_wdata),
    .req_wstrb (mesh1_req_wstrb)
  );

  // Write-buffer macro reads against the DFI write data
  logic bist_window;

  write_buffer_read_monitor u_write_buffer_reads (
    .clk (clk), .judge (judge), .rst_n (rst_n),
    .wrdata_en ({dfi_wrdata_en[3], dfi_wrdata_en[2], dfi_wrdata_en[1], dfi_wrdata_en[0]}),
    .bist_window (bist_window), .cycle (cycle)
  );

  // Port views indexed by port number
  logic         req_valid [2];
  logic         req_ready [2];
  logic         req_write [2];
  logic [39:0]  req_addr [2];
  logic [7:0]   req_source [2];
  logic [11:0]  req_tag [2];
  logic [3:0]   req_qos [2];
  logic [511:0] req_wdata [2];
  logic [63:0]  req_wstrb [2];
  logic         rsp_valid [2];
  logic         rsp_write [2];
  logic [7:0]   rsp_source [2];
  logic [11:0]  rsp_tag [2];
  logic [7:0]   rsp_slot [2];
  logic         rsp_ready [2];

  assign req_valid[0] = mesh0_req_valid;
  assign req_valid[1] = mesh1_req_valid;
  assign req_ready[0] = mesh0_req_ready;
  assign req_ready[1] = mesh1_req_ready;
  assign req_write[0] = mesh0_req_write;
  assign req_write[1] = mesh1_req_write;
  assign req_addr[0] = mesh0_req_addr;
  assign req_addr[1] = mesh1_req_addr;
  assign req_source[0] = mesh0_req_source;
  assign req_source[1] = mesh1_req_source;
  assign req_tag[0] = mesh0_req_tag;
  assign req_tag[1] = mesh1_req_tag;
  assign req_qos[0] = mesh0_req_qos;
  assign req_qos[1] = mesh1_req_qos;
  assign req_wdata[0] = mesh0_req_wdata;
  assign req_wdata[1] = mesh1_req_wdata;
  assign req_wstrb[0] = mesh0_req_wstrb;
  assign req_wstrb[1] = mesh1_req_wstrb;
  assign rsp_valid[0] = mesh0_rsp_valid;
  assign rsp_valid[1] = mesh1_rsp_valid;
  assign rsp_write[0] = mesh0_rsp_write;
  assign rsp_write[1] = mesh1_rsp_write;
  assign rsp_source[0] = mesh0_rsp_source;
  assign rsp_source[1] = mesh1_rsp_source;
  assign rsp_tag[0] = mesh0_rsp_tag;
  assign rsp_tag[1] = mesh1_rsp_tag;
  assign rsp_slot[0] = mesh0_rsp_slot;
  assign rsp_slot[1] = mesh1_rsp_slot;
  assign mesh0_rsp_ready = rsp_ready[0];
  assign mesh1_rsp_ready = rsp_ready[1];

  scoreboard sb;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // APB clock
  real pclk_half_ns = 5.0;

  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #(pclk_half_ns) pclk = 1;
      #(pclk_half_ns) pclk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // Response ready, with random back pressure
  // A test can hold rsp_ready at 0 instead (rsp_hold), take a given number of
  // responses (rsp_take) or take them up to the one of key rsp_last_key
  // (rsp_until). The random draw is made in every cycle regardless, so that the
  // numbers that the other tests see do not change.
  int          rsp_ready_percent [2];
  bit          rsp_hold [2];
  int          rsp_take [2];
  bit          rsp_until [2];
  logic [19:0] rsp_last_key [2];

  always @(posedge clk)
    for (int port = 0; port < 2; port++) begin
      bit ready;
      bit taken;
      ready = random_percent(rsp_ready_percent[port]);
      taken = rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1;
      if (rsp_until[port]) begin
        ready = 1;
        if (taken && {rsp_source[port], rsp_tag[port]} === rsp_last_key[port]) begin
          rsp_until[port] = 0;
          ready = 0;
        end
      end else if (rsp_take[port] > 0) begin
        if (taken)
          rsp_take[port]--;
        ready = rsp_take[port] > 0;
      end else if (rsp_hold[port]) begin
        ready = 0;
      end
      rsp_ready[port] <= ready;
    end

  // Monitor state
  bit     in_reset;
  longint reset_edge;
  longint release_edge;
  bit     presenting [2];
  logic   held_write [2];
  logic [7:0]  held_source [2];
  logic [11:0] held_tag [2];
  logic [7:0]  held_slot [2];
  longint last_accept_cycle [2];
  longint accepted_count [2];
  longint responses_seen [2];
  longint last_command_cycle [4];
  longint last_access_cycle [4];
  longint last_act_cycle [4];
  longint last_refab_cycle [4][2];
  longint paced_refab_cycle [4][2];
  location_t last_act_location [4];
  bit        command_log_on;
  int        command_log_subchannel;
  command_t  logged_commands [$];
  longint    logged_cycles [$];
  longint ports_closed_after;
  longint dfi_quiet_after;
  bit     only_refresh;

  function automatic bit startup_complete();
    return startup_done[0] && startup_done[1] && startup_done[2] && startup_done[3];
  endfunction

  // Mesh and DFI monitor
  bit trace;
  int write_commands [logic [31:0]];

  always @(posedge clk) begin
    read_event_t burst;
    command_t command;
    if (judge) begin
      // Reset of clk as the pins see it
      if (rst_n !== 1'b1) begin
        if (!in_reset) begin
          if (trace)
            $display("%0d: rst_n asserted, req_valid %b %b, req_ready %b %b", cycle, req_valid[0], req_valid[1],
                     req_ready[0], req_ready[1]);
          in_reset = 1;
          reset_edge = cycle;
          presenting[0] = 0;
          presenting[1] = 0;
          sb.reset_asserted(cycle);
          refresh_interval = RESET_T_REFI;
          refresh_enable = 1;
        end
        // The DRAM models judge the last commands before the port goes idle against the
        // registers that picked them, so they take the reset values only once it is idle.
        if (cycle == reset_edge + 2)
          for (int subchannel = 0; subchannel < 4; subchannel++)
            timing[subchannel] = reset_timing();
      end else if (in_reset) begin
        in_reset = 0;
        release_edge = cycle;
      end

      // Requests
      for (int port = 0; port < 2; port++) begin
        if (in_reset && req_ready[port] !== 1'b0)
          fail($sformatf("port %0d: req_ready %b at cycle %0d while rst_n is asserted", port, req_ready[port], cycle));
        else if (!in_reset && $isunknown(req_ready[port]))
          fail($sformatf("port %0d: req_ready unknown at cycle %0d", port, cycle));
        if (req_valid[port] && req_ready[port] === 1'b1 && !in_reset) begin
          if (cycle < release_edge + STARTUP_CYCLES || !startup_complete())
            fail($sformatf("port %0d accepted a request at cycle %0d, before the start-up after the reset at cycle %0d could finish",
                           port, cycle, release_edge));
          if (cycle > ports_closed_after)
            fail($sformatf("port %0d accepted a request at cycle %0d while memory BIST was requested", port, cycle));
          void'(sb.accept(port, req_write[port], req_addr[port], req_source[port], req_tag[port], req_qos[port],
                          req_wdata[port], req_wstrb[port], cycle));
          begin
            arrival_t arrival;
            logic [31:0] line;
            line = address_line(req_addr[port]);
            arrival.port = port;
            arrival.write = req_write[port];
            arrival.location = line_location(line);
            arrival.qos = req_qos[port];
            arrival.accepted = cycle;
            if (order_tracking[line_subchannel(line)])
              arrivals[line_subchannel(line)].push_back(arrival);
          end
          if (trace)
            $display("%0d: port %0d accepts %s line %h tag %h qos %0d", cycle, port, req_write[port] ? "write" : "read",
                     address_line(req_addr[port]), {req_source[port], req_tag[port]}, req_qos[port]);
          last_accept_cycle[port] = cycle;
          accepted_count[port]++;
        end
      end

      // Responses
      for (int port = 0; port < 2; port++) begin
        if (in_reset) begin
          if (cycle >= reset_edge + 2 && rsp_valid[port] !== 1'b0)
            fail($sformatf("port %0d: rsp_valid %b at cycle %0d, %0d cycles into reset", port, rsp_valid[port],
                           cycle, cycle - reset_edge));
          presenting[port] = 0;
        end else if ($isunknown(rsp_valid[port])) begin
          fail($sformatf("port %0d: rsp_valid unknown at cycle %0d", port, cycle));
        end else if (rsp_valid[port]) begin
          if (!presenting[port]) begin
            if (trace)
              $display("%0d: port %0d responds %s tag %h slot %0d", cycle, port, rsp_write[port] ? "write" : "read",
                       {rsp_source[port], rsp_tag[port]}, rsp_slot[port]);
            sb.present(port, rsp_write[port], rsp_source[port], rsp_tag[port], rsp_slot[port], cycle);
            held_write[port] = rsp_write[port];
            held_source[port] = rsp_source[port];
            held_tag[port] = rsp_tag[port];
            held_slot[port] = rsp_slot[port];
            responses_seen[port]++;
          end else if (rsp_write[port] !== held_write[port] || rsp_source[port] !== held_source[port] ||
                       rsp_tag[port] !== held_tag[port] || rsp_slot[port] !== held_slot[port]) begin
            fail($sformatf("port %0d: response fields changed at cycle %0d before rsp_ready", port, cycle));
          end
          if (rsp_ready[port]) begin
            sb.take(port, held_source[port], held_tag[port], cycle);
            presenting[port] = 0;
          end else begin
            presenting[port] = 1;
          end
        end else if (presenting[port]) begin
          fail($sformatf("port %0d: response withdrawn at cycle %0d before rsp_ready", port, cycle));
          presenting[port] = 0;
        end
      end

      // DFI commands
      for (int subchannel = 0; subchannel < 4; subchannel++) begin
        command = decode_command(dfi_address[subchannel], dfi_cs_n[subchannel]);
        if (command.kind != CMD_NONE && command.kind != CMD_ILLEGAL) begin
          if (trace)
            $display("%0d: subchannel %0d %s rank %0d BG %0d BA %0d row %0d column %0d%s", cycle, subchannel,
                     command_name(command.kind), command.rank, command.bank_group, command.bank, command.row,
                     command.column, command.auto_precharge ? " AP" : "");
          last_command_cycle[subchannel] = cycle;
          if (command_log_on && subchannel == command_log_subchannel) begin
            logged_commands.push_back(command);
            logged_cycles.push_back(cycle);
          end
          if (command.kind == CMD_ACT || command.kind == CMD_PREPB || is_column(command.kind))
            last_access_cycle[subchannel] = cycle;
          if (command.kind == CMD_REFAB) begin
            if (cycle - last_refab_cycle[subchannel][command.rank] >= longint'(refresh_interval) - 8 &&
                cycle - last_refab_cycle[subchannel][command.rank] <= longint'(refresh_interval) + 8)
              paced_refab_cycle[subchannel][command.rank] = cycle;
            last_refab_cycle[subchannel][command.rank] = cycle;
          end
          if (command.kind == CMD_ACT) begin
            last_act_cycle[subchannel] = cycle;
            last_act_location[subchannel].rank = command.rank;
            last_act_location[subchannel].bank_group = command.bank_group;
            last_act_location[subchannel].bank = command.bank;
            last_act_location[subchannel].row = command.row;
            last_act_location[subchannel].column = 0;
          end
          if ((command.kind == CMD_ACT || is_column(command.kind)) && cycle > dfi_quiet_after)
            fail($sformatf("subchannel %0d: %s at cycle %0d while memory BIST holds the DFI idle", subchannel,
                           command_name(command.kind), cycle));
          if (only_refresh && command.kind != CMD_REFAB && command.kind != CMD_REFSB)
            fail($sformatf("subchannel %0d: %s at cycle %0d with every queue empty", subchannel,
                           command_name(command.kind), cycle));
        end
      end
    end

    while (read_events.size() > 0) begin
      burst = read_events.pop_front();
      if (judge) begin
        sb.read_burst(burst);
        watch_column(burst.subchannel, burst.location, burst.command_cycle, 1'b0);
      end
    end
    while (write_events.size() > 0) begin
      write_event_t written;
      written = write_events.pop_front();
      if (judge) begin
        logic [31:0] line;
        line = location_line(written.subchannel, written.location);
        write_commands[line] = write_commands.exists(line) ? write_commands[line] + 1 : 1;
        sb.write_command(written.subchannel, written.location, written.command_cycle);
        watch_column(written.subchannel, written.location, written.command_cycle, 1'b1);
      end
    end
  end

  // APB ready must stay low while presetn is asserted
  int presetn_low_edges;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (judge && presetn_low_edges >= 1 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b at pclk cycle %0d while presetn is asserted", apb_pready, pclk_cycle));
      presetn_low_edges++;
    end else begin
      presetn_low_edges = 0;
    end
  end

  // Watchdog
  longint watchdog_cycles;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end

  // APB master
  bit apb_busy;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output bit aborted);
    int waited;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    aborted = 0;
    read_data = 0;
    error = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB %s of %h got no pready in 3000 pclk cycles", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
    if (error !== 1'b0 && !aborted)
      fail($sformatf("APB read of %h ended with pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bit aborted;
    apb_access(1, address, data, unused, error, aborted);
    if (error !== 1'b0 && !aborted)
      fail($sformatf("APB write of %h ended with pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // Subchannel parameter writes that the DRAM models follow. Pure helpers such as
  // with_parameter are kept out of line, because the simulator otherwise copies
  // them into every call site of every test.
  function automatic dram_timing_t with_parameter(dram_timing_t parameters, int offset, int value);
    /*verilator no_inline_task*/
    case (offset)
      SUB_T_RCD:   parameters.t_rcd = 16'(value);
      SUB_T_RP:    parameters.t_rp = 16'(value);
      SUB_T_RAS:   parameters.t_ras = 16'(value);
      SUB_T_RTP:   parameters.t_rtp = 16'(value);
      SUB_T_WRPRE: parameters.t_wrpre = 16'(value);
      SUB_T_CCD_S: parameters.t_ccd_s = 16'(value);
      SUB_T_CCD_L: parameters.t_ccd_l = 16'(value);
      SUB_T_RRD_S: parameters.t_rrd_s = 16'(value);
      SUB_T_RRD_L: parameters.t_rrd_l = 16'(value);
      SUB_T_FAW:   parameters.t_faw = 16'(value);
      SUB_T_WTR_S: parameters.t_wtr_s = 16'(value);
      SUB_T_WTR_L: parameters.t_wtr_l = 16'(value);
      SUB_T_RTW:   parameters.t_rtw = 16'(value);
      SUB_T_RANK:  parameters.t_rank = 16'(value);
      SUB_T_RFC:   parameters.t_rfc = 16'(value);
      SUB_T_RFCSB: parameters.t_rfcsb = 16'(value);
      SUB_RL:      parameters.rl = 16'(value);
      SUB_WL:      parameters.wl = 16'(value);
      SUB_RAAIMT:  parameters.raaimt = 16'(value);
      SUB_RAAMMT:  parameters.raammt = 16'(value);
      SUB_WR_HIGH: parameters.wr_high = 16'(value);
      SUB_WR_LOW:  parameters.wr_low = 16'(value);
      SUB_URGENT_QOS: parameters.urgent_qos = 16'(value);
      SUB_AGE_LIMIT:  parameters.age_limit = 16'(value);
      default: ;
    endcase
    return parameters;
  endfunction

  function automatic void set_timing(int subchannel, int offset, int value);
    timing[subchannel] = with_parameter(timing[subchannel], offset, value);
  endfunction

  // A lower RAAIMT can bring an RFMsb as soon as the subchannel has it, before the
  // APB access ends, so the DRAM model takes it first.
  task automatic write_parameter(int subchannel, int offset, int value);
    if (offset == SUB_RAAIMT && value < int'(timing[subchannel].raaimt))
      set_timing(subchannel, offset, value);
    apb_write(sub_address(subchannel, offset), value);
    set_timing(subchannel, offset, value);
  endtask

  task automatic write_refresh_interval(int value);
    apb_write(REG_REFRESH_INTERVAL, value);
    refresh_interval = 16'(value);
  endtask

  task automatic write_control(logic [31:0] value);
    apb_write(REG_CONTROL, value);
    refresh_enable = value[1];
  endtask

  // Stimulus helpers
  int unsigned next_key [2];

  function automatic void send(int port, bit write, logic [31:0] line, int qos = 0,
                               logic [63:0] strobe = '1, longint not_before = 0);
    mesh_request_t request;
    request.write = write;
    request.address = line_address(line);
    request.source = next_key[port][19:12];
    request.tag = next_key[port][11:0];
    next_key[port] = (next_key[port] + 1) % (1 << 20);
    request.qos = 4'(qos);
    request.data = random_line();
    request.strobe = strobe;
    request.not_before = not_before;
    mesh_pending[port].push_back(request);
  endfunction

  function automatic logic [63:0] random_strobe();
    logic [63:0] strobe;
    case (random_range(0, 5))
      0: strobe = '0;
      1: strobe = '1;
      2: strobe = {random32(), random32()};
      3: strobe = {32'(0), random32()};
      4: strobe = {random32(), 32'(0)};
      default: strobe = 64'(1) << random_range(0, 63);
    endcase
    return strobe;
  endfunction

  function automatic logic [31:0] make_line(int subchannel, int rank, int bank_group, int bank, int row, int column);
    /*verilator no_inline_task*/
    location_t location;
    location.rank = 1'(rank);
    location.bank_group = 3'(bank_group);
    location.bank = 2'(bank);
    location.row = 18'(row);
    location.column = 6'(column);
    return location_line(subchannel, location);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit = 20000);
    longint start;
    start = cycle;
    while (mesh_pending[0].size() > 0 || mesh_pending[1].size() > 0 || mesh0_req_valid || mesh1_req_valid ||
           sb.pending_count() > 0 || !sb.all_paired()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not drained after %0d cycles", limit));
        sb.report_unpaired();
        break;
      end
    end

    // Acknowledged writes may still wait in the queues
    forever begin
      bit quiet;
      quiet = 1;
      for (int subchannel = 0; subchannel < 4; subchannel++)
        if (cycle - last_access_cycle[subchannel] < 150)
          quiet = 0;
      if (quiet)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("DRAM traffic still running %0d cycles after the last request", limit));
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_ready(int limit = 5000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      apb_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS ready still 0 after %0d cycles", limit));
        break;
      end
    end while (status[0] !== 1'b1);
    if (!startup_complete())
      fail("STATUS reports ready, but some subchannel has not issued its start-up PREab to both ranks");
  endtask

  function automatic void dram_peek(int subchannel, location_t location, output logic [511:0] data,
                                    output logic [63:0] written);
    case (subchannel)
      0: u_dram0.peek(location, data, written);
      1: u_dram1.peek(location, data, written);
      2: u_dram2.peek(location, data, written);
      default: u_dram3.peek(location, data, written);
    endcase
  endfunction

  // Every line that a request touched must hold what the ordering rules allow
  task automatic final_check();
    logic [511:0] data;
    logic [63:0]  written;
    int checked;
    checked = 0;
    foreach (sb.reference.lines[line]) begin
      dram_peek(line_subchannel(line), line_location(line), data, written);
      if (!sb.reference.check_final(line, data, written))
        fail($sformatf("line %h at the end: %s", line, sb.reference.last_problem));
      checked++;
    end
    $display("checked %0d lines, %0d reads against DRAM, %0d responses", checked, sb.reads_checked,
             sb.responses_checked);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // Reset sequences
  task automatic assert_clk_reset(int edges, real offset_ns = 0.3);
    @(posedge clk);
    #(offset_ns);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(offset_ns);
    rst_n = 1;
  endtask

  task automatic assert_pclk_reset(int edges, real offset_ns = 1.0);
    @(posedge pclk);
    #(offset_ns);
    presetn = 0;
    repeat (edges) @(posedge pclk);
    #(offset_ns);
    presetn = 1;
  endtask

  // Power-up: both resets from time 0, judged from the third edge
  // The PHY initializes the DRAM during the power-up reset, except on the subchannels left out of phy_ready
  task automatic power_up(int clk_edges = 64, int pclk_edges = 8, bit [3:0] phy_ready = 4'b1111);
    fork
      begin
        repeat (clk_edges) @(posedge clk);
        #0.3;
        rst_n = 1;
        for (int subchannel = 0; subchannel < 4; subchannel++) begin
          if (phy_ready[subchannel])
            dfi_init_complete[subchannel] = 1;
        end
      end
      begin
        repeat (pclk_edges) @(posedge pclk);
        #1.0;
        presetn = 1;
      end
      begin
        repeat (3) @(posedge clk);
        judge = 1;
      end
    join
  endtask

  // Background traffic: random reads and writes over a region of lines
  bit traffic_on;
  int traffic_write_percent;
  int traffic_lines;
  logic [31:0] traffic_base [2];

  task automatic traffic_loop(int port);
    while (traffic_on) begin
      if (mesh_pending[port].size() < 8) begin
        logic [31:0] line;
        bit write;
        line = traffic_base[port] + 32'(random_range(0, traffic_lines - 1));
        write = random_percent(traffic_write_percent);
        send(port, write, line, random_range(0, 15), random_percent(80) ? '1 : random_strobe());
      end
      @(posedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic_loop(0);
      traffic_loop(1);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_cycles(2);
  endtask

  // Column command watch, for the starvation test
  bit        watch_on;
  int        watch_subchannel;
  location_t watch_location;
  longint    watch_cycle;

  // Column commands to one bank, for the urgency rounds
  bit        bank_watch_on;
  int        bank_watch_subchannel;
  location_t bank_watch_location;
  int        bank_watch_rows [$];
  int        bank_watch_columns [$];
  bit        bank_watch_writes [$];
  longint    bank_watch_cycles [$];

  task automatic bank_watch_start(int subchannel, logic [31:0] line);
    bank_watch_subchannel = subchannel;
    bank_watch_location = line_location(line);
    bank_watch_rows.delete();
    bank_watch_columns.delete();
    bank_watch_writes.delete();
    bank_watch_cycles.delete();
    bank_watch_on = 1;
  endtask

  // First column command of one kind to a line of the watched bank
  function automatic longint bank_column_cycle(int row, int column, bit write);
    foreach (bank_watch_cycles[index])
      if (bank_watch_rows[index] == row && bank_watch_columns[index] == column && bank_watch_writes[index] == write)
        return bank_watch_cycles[index];
    return -1;
  endfunction

  function automatic void watch_column(int subchannel, location_t location, longint command_cycle, bit write);
    if (watch_on && watch_cycle < 0 && subchannel == watch_subchannel && location == watch_location)
      watch_cycle = command_cycle;
    if (bank_watch_on && subchannel == bank_watch_subchannel && location.rank == bank_watch_location.rank &&
        location.bank_group == bank_watch_location.bank_group && location.bank == bank_watch_location.bank) begin
      bank_watch_rows.push_back(int'(location.row));
      bank_watch_columns.push_back(int'(location.column));
      bank_watch_writes.push_back(write);
      bank_watch_cycles.push_back(command_cycle);
    end
  endfunction

  task automatic wait_quiet(int quiet_cycles, int limit = 5000);
    longint start;
    bit quiet;
    start = cycle;
    forever begin
      quiet = 1;
      for (int subchannel = 0; subchannel < 4; subchannel++)
        if (cycle - last_command_cycle[subchannel] < quiet_cycles)
          quiet = 0;
      if (quiet)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("DFI ports not quiet for %0d cycles within %0d cycles", quiet_cycles, limit));
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_accepted(int port, longint count_before, int limit = 2000);
    longint start;
    start = cycle;
    while (accepted_count[port] <= count_before) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("port %0d accepted nothing in %0d cycles", port, limit));
        break;
      end
    end
  endtask

  function automatic longint columns_now();
    return column_total[0] + column_total[1] + column_total[2] + column_total[3];
  endfunction

  // Sustained workload: both ports stream sequential lines, reads and writes at random
  bit workload_on;

  task automatic workload_loop(int port, logic [31:0] base);
    int index;
    index = 0;
    while (workload_on) begin
      while (mesh_pending[port].size() < 16) begin
        send(port, random_percent(50), base + 32'(index % 1024), 0, random_percent(90) ? '1 : random_strobe());
        index++;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint columns_start;
    longint columns_end;
    int refreshes_start;
    int managements_start;
    int refreshes_count;
    int managements_count;
    int activates_count;
    watchdog_cycles = 40000;
    power_up();

    // Refresh management must run in the window. A bank of the stream sees about
    // ten ACTs in it, short of the reset RAAIMT of 32, so every subchannel runs
    // with RAAIMT 12 (RAAMMT stays at 96) and T_REFI 2048.
    write_refresh_interval(2048);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      write_parameter(subchannel, SUB_RAAIMT, 12);
    wait_ready();

    workload_on = 1;
    fork
      workload_loop(0, 32'h0000_0000);
      workload_loop(1, 32'h0001_6000);
    join_none
    wait_cycles(400);

    window_start = cycle;
    columns_start = columns_now();
    refreshes_start = 0;
    managements_start = 0;
    activates_count = 0;
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      refreshes_start += int'(dram_refreshes[subchannel]);
      managements_start += int'(dram_refresh_managements[subchannel]);
      activates_count -= int'(dram_activates[subchannel]);
    end
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(2500);
    window_end = cycle;
    columns_end = columns_now();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    refreshes_count = -refreshes_start;
    managements_count = -managements_start;
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      refreshes_count += int'(dram_refreshes[subchannel]);
      managements_count += int'(dram_refresh_managements[subchannel]);
      activates_count += int'(dram_activates[subchannel]);
    end

    workload_on = 0;
    wait_drained();
    final_check();
    refreshes_count -= managements_count;
    $display("window of %0d cycles: %0d column commands, %0d ACT, %0d REFab and REFsb, %0d RFMsb",
             window_end - window_start, columns_end - columns_start, activates_count, refreshes_count,
             managements_count);
    $display("FIGURE column_slot_pct %0d", (50 * (columns_end - columns_start)) / (window_end - window_start));
    if (refreshes_count == 0)
      fail("no refresh in the workload window");
    if (managements_count == 0)
      fail("no RFMsb in the workload window");
  endtask

  // Root gate of an idle partition, seen at the pins
  // A rank's all-bank refresh wait runs on the free clock, but the bank groups'
  // activate-ready register runs behind the root gate. When the wait ends while the
  // gate is closed, that register still holds the refresh's 0 as the next request
  // is enqueued, so the request's ACT comes one cycle later than that of a second
  // request after the gate has run again. With the gate left open both take the
  // same time.
  task automatic gate_act_latency(int subchannel, int rank, int bank_group, int row, output longint latency);
    logic [31:0] line;
    location_t location;
    longint count_before;
    longint accepted;
    line = make_line(subchannel, rank, bank_group, 0, row, 5);
    location = line_location(line);
    count_before = accepted_count[0];
    send(0, 0, line, 0, '1, cycle + 2);
    wait_accepted(0, count_before);
    accepted = last_accept_cycle[0];
    while (last_act_cycle[subchannel] <= accepted && cycle - accepted < 20)
      @(posedge clk);
    latency = last_act_cycle[subchannel] - accepted;
    if (last_act_cycle[subchannel] <= accepted ||
        last_act_location[subchannel].rank != location.rank ||
        last_act_location[subchannel].bank_group != location.bank_group ||
        last_act_location[subchannel].row != location.row) begin
      fail($sformatf("subchannel %0d: no ACT to rank %0d BG %0d row %0d within 20 cycles of cycle %0d", subchannel,
                     rank, bank_group, row, accepted));
      latency = 20;
    end
  endtask

  task automatic check_root_gate(int subchannel);
    longint refreshed_cycle;
    longint after_refresh;
    longint gate_run;
    int rank;
    int maintenance_before;
    bit settled;
    settled = 0;
    for (int attempt = 0; attempt < 3 && !settled; attempt++) begin
      // Last command a REFab whose T_RFC has run out with the DFI quiet
      refreshed_cycle = -1;
      for (int waited = 0; waited < 6000 && refreshed_cycle < 0; waited++) begin
        for (int candidate = 0; candidate < 2; candidate++)
          if (last_refab_cycle[subchannel][candidate] == last_command_cycle[subchannel] &&
              cycle - last_command_cycle[subchannel] > longint'(timing[subchannel].t_rfc) + 16) begin
            refreshed_cycle = last_command_cycle[subchannel];
            rank = candidate;
          end
        if (refreshed_cycle < 0)
          @(posedge clk);
      end
      if (refreshed_cycle < 0)
        break;

      maintenance_before = int'(dram_refreshes[subchannel] + dram_refresh_managements[subchannel]);
      gate_act_latency(subchannel, rank, 1, 600 + subchannel, after_refresh);
      while (cycle - last_command_cycle[subchannel] < 100)
        @(posedge clk);
      gate_act_latency(subchannel, rank, 2, 610 + subchannel, gate_run);
      // A refresh between the two requests runs the gate, so the pair is repeated
      settled = int'(dram_refreshes[subchannel] + dram_refresh_managements[subchannel]) == maintenance_before;
    end
    if (!settled) begin
      fail($sformatf("subchannel %0d: no idle REFab with T_RFC run out and no refresh across the two probes", subchannel));
    end else begin
      $display("subchannel %0d: ACT %0d cycles after acceptance behind the REFab of rank %0d at cycle %0d, %0d cycles once the gate has run",
               subchannel, after_refresh, rank, refreshed_cycle, gate_run);
      if (after_refresh != gate_run + 1)
        fail($sformatf("subchannel %0d: ACT after %0d cycles behind an idle REFab and after %0d once the gate has run, where a closed root gate gives one cycle more",
                       subchannel, after_refresh, gate_run));
    end
  endtask

  // Idle: a short burst, then only refresh
  task automatic test_idle();
    real idle_start;
    real idle_end;
    int refreshes_start;
    int refreshes_count;
    watchdog_cycles = 20000;
    fork
      begin
        wait (cycle >= 1000);
        @(posedge clk);
        dfi_init_complete[2] <= 1;
      end
    join_none
    power_up(64, 8, 4'b1011);
    wait_ready();
    if (cycle < 1000 + 17)
      fail($sformatf("STATUS ready at cycle %0d, though subchannel 2 had init_complete 0 until cycle 1000", cycle));

    for (int index = 0; index < 64; index++)
      send(index % 2, random_percent(50), random32() & 32'h00FF_FFFF, random_range(0, 15), random_strobe(),
           cycle + index);
    wait_drained();
    wait_cycles(200);

    only_refresh = 1;
    idle_start = $realtime;
    refreshes_start = 0;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      refreshes_start += int'(dram_refreshes[subchannel]);
    wait_cycles(4500);
    idle_end = $realtime;
    only_refresh = 0;
    refreshes_count = -refreshes_start;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      refreshes_count += int'(dram_refreshes[subchannel]);
    if (refreshes_count == 0)
      fail("no refresh while idle");
    $display("%0d refreshes in the idle window", refreshes_count);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));

    // Each root gate closed through the window
    for (int subchannel = 0; subchannel < 4; subchannel++)
      check_root_gate(subchannel);
    wait_drained();
    final_check();
  endtask

  // Latency from acceptance to ACT on an idle subchannel
  task automatic latency_probe(int port, int subchannel, bit write, int index, output longint latency);
    logic [31:0] line;
    location_t location;
    longint count_before;
    longint accepted;
    longint start;
    line = make_line(subchannel, index % 2, index % 8, (index / 8) % 4, 300 + index, index % 64);
    location = line_location(line);
    wait_quiet(100);
    count_before = accepted_count[port];
    send(port, write, line, 0, '1, cycle + 2);
    wait_accepted(port, count_before);
    accepted = last_accept_cycle[port];
    start = cycle;
    while (last_act_cycle[subchannel] <= accepted && cycle - start < 100)
      @(posedge clk);
    latency = last_act_cycle[subchannel] - accepted;
    if (last_act_cycle[subchannel] <= accepted) begin
      fail($sformatf("port %0d %s to subchannel %0d: no ACT within 100 cycles", port, write ? "write" : "read",
                     subchannel));
      latency = 100;
    end else if (last_act_location[subchannel].rank != location.rank ||
                 last_act_location[subchannel].bank_group != location.bank_group ||
                 last_act_location[subchannel].bank != location.bank ||
                 last_act_location[subchannel].row != location.row) begin
      fail($sformatf("port %0d %s to subchannel %0d: the first ACT is not to its bank and row", port,
                     write ? "write" : "read", subchannel));
    end else if (latency > 8) begin
      fail($sformatf("port %0d %s to subchannel %0d accepted at cycle %0d: ACT at cycle %0d, %0d cycles later",
                     port, write ? "write" : "read", subchannel, accepted, last_act_cycle[subchannel], latency));
    end
  endtask

  // Per bank, a read and then a read of another row that arrives while the bank
  // closes or waits for T_RP after the first. Each rank of each subchannel runs its
  // banks in turn.
  task automatic bank_busy_sweep();
    for (int subchannel = 0; subchannel < 4; subchannel++)
      order_start(subchannel, 0);
    for (int index = 0; index < 32; index++) begin
      int gap;
      gap = 36 + random_range(0, 14);
      for (int rank = 0; rank < 2; rank++) begin
        longint start;
        start = cycle + 2;
        for (int subchannel = 0; subchannel < 4; subchannel++)
          send(rank, 0, bank_line(subchannel, 32 * rank + index, 700, 1), 0, '1, start + subchannel);
        for (int subchannel = 0; subchannel < 4; subchannel++)
          send(rank, 0, bank_line(subchannel, 32 * rank + index, 701, 2), 0, '1, start + gap + subchannel);
      end
      for (int subchannel = 0; subchannel < 4; subchannel++)
        order_settle(subchannel);
    end
    for (int subchannel = 0; subchannel < 4; subchannel++)
      order_stop(subchannel);
  endtask

  // Peak rate: reads to one row in each of four bank groups of subchannel 0, in
  // turn. A rank takes at most three quarters of a queue, so four rows are few
  // enough that every queued read has another to its row behind it and the
  // closed-page policy keeps the rows open. A column slot is two cycles.
  bit peak_on;

  task automatic peak_stream();
    int index;
    index = 0;
    while (peak_on) begin
      for (int port = 0; port < 2; port++)
        if (mesh_pending[port].size() < 16) begin
          send(port, 0, make_line(0, 0, index % 4, 1, 1400, (index / 4) % 64), 0);
          index++;
        end
      @(posedge clk);
    end
  endtask

  task automatic peak_rate_phase();
    longint window_start;
    longint columns_start;
    longint window;
    longint columns;
    int activates_start;
    int percent;
    wait_quiet(100);
    peak_on = 1;
    fork
      peak_stream();
    join_none
    wait_cycles(100);
    window_start = cycle;
    columns_start = column_total[0];
    activates_start = dram_activates[0];
    wait_cycles(400);
    window = cycle - window_start;
    columns = column_total[0] - columns_start;
    percent = int'((200 * columns) / window);
    peak_on = 0;
    wait_drained();
    $display("peak window of %0d cycles on subchannel 0: %0d column commands, %0d ACT", window, columns,
             dram_activates[0] - activates_start);
    $display("FIGURE peak_column_slot_pct %0d", percent);
    if (percent < 100)
      fail($sformatf("subchannel 0 used %0d%% of its column slots on a row-hit read stream", percent));
  endtask

  task automatic test_latency();
    logic [31:0] masked_line [4];
    longint latency;
    longint worst;
    int index;
    longint count_before [2];
    longint accepted [2];
    logic [31:0] line [2];
    watchdog_cycles = 30000;
    power_up();
    write_control(32'h0);
    wait_ready();
    wait_quiet(400);

    worst = 0;
    index = 0;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      for (int port = 0; port < 2; port++)
        for (int write = 0; write < 2; write++) begin
          latency_probe(port, subchannel, write[0], index, latency);
          $display("port %0d %s to subchannel %0d: ACT %0d cycles after acceptance", port,
                   write ? "write" : "read", subchannel, latency);
          if (latency > worst)
            worst = latency;
          index++;
        end

    // A read and a write in the same cycle, on two idle subchannels
    for (int pair = 0; pair < 4; pair++) begin
      wait_quiet(100);
      for (int port = 0; port < 2; port++) begin
        line[port] = make_line((pair + port) % 4, 0, pair, port, 500 + pair, 3);
        count_before[port] = accepted_count[port];
      end
      send(0, 0, line[0], 0, '1, cycle + 2);
      send(1, 1, line[1], 0, '1, cycle + 2);
      for (int port = 0; port < 2; port++) begin
        wait_accepted(port, count_before[port]);
        accepted[port] = last_accept_cycle[port];
      end
      wait_cycles(20);
      for (int port = 0; port < 2; port++) begin
        int subchannel;
        subchannel = (pair + port) % 4;
        if (last_act_cycle[subchannel] <= accepted[port] || last_act_cycle[subchannel] - accepted[port] > 8)
          fail($sformatf("same-cycle pair %0d: port %0d ACT on subchannel %0d at cycle %0d, accepted at cycle %0d",
                         pair, port, subchannel, last_act_cycle[subchannel], accepted[port]));
      end
    end
    $display("FIGURE act_latency_cycles %0d", worst);
    wait_drained();

    // Writes with every byte enable 0, to lines that nothing else touches
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      masked_line[subchannel] = make_line(subchannel, 1, 6, 3, 900 + subchannel, 9);
      send(subchannel % 2, 1, masked_line[subchannel], 0, '0, cycle + 2 * subchannel);
    end
    wait_drained();
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      logic [511:0] data;
      logic [63:0] written;
      dram_peek(subchannel, line_location(masked_line[subchannel]), data, written);
      if (!write_commands.exists(masked_line[subchannel]))
        fail($sformatf("subchannel %0d: no WR for a write with every byte enable 0", subchannel));
      else if (written != 0)
        fail($sformatf("subchannel %0d: a write with every byte enable 0 wrote bytes %h", subchannel, written));
    end

    // Requests that arrive while their bank closes or waits for T_RP
    bank_busy_sweep();

    // No command while dfi0_init_complete is 0, and the queued requests go once
    // it is 1 again
    wait_quiet(100);
    @(posedge clk);
    #0.3;
    dfi_init_complete[0] = 0;
    for (int index = 0; index < 12; index++)
      send(index % 2, index % 3 == 0, make_line(0, index % 2, index % 8, (index / 8) % 4, 950, index), 0, '1,
           cycle + 20 + index);
    wait_cycles(300);
    if (last_command_cycle[0] > cycle - 300)
      fail($sformatf("subchannel 0: command at cycle %0d while dfi0_init_complete was 0", last_command_cycle[0]));
    #0.3;
    dfi_init_complete[0] = 1;
    wait_drained();

    // Port 0 with its responses held back: no more than 256 reads outstanding
    rsp_ready_percent[0] = 0;
    for (int index = 0; index < 300; index++)
      send(0, 0, random32() & 32'h00FF_FFFF);
    while (cycle - last_accept_cycle[0] < 200)
      @(posedge clk);
    $display("port 0 holds %0d reads with its responses stalled", sb.outstanding_reads[0]);
    rsp_ready_percent[0] = 100;
    wait_drained();

    peak_rate_phase();
    final_check();
  endtask

  // Ordering: tight same-line sequences, checked against the reference model and DRAM
  task automatic send_random(int port, logic [31:0] line, longint not_before);
    logic [63:0] strobe;
    bit write;
    write = random_percent(55);
    strobe = random_strobe();
    send(port, write, line, random_range(0, 15), strobe, not_before);
    if (random_percent(10))
      mesh_pending[port][mesh_pending[port].size() - 1].address[39:38] = 2'(random_range(1, 3));
  endtask

  task automatic test_ordering();
    logic [31:0] hot [6];
    logic [31:0] line;
    longint stop_at;
    longint at [2];
    int subchannel;
    int port;
    int round;
    watchdog_cycles = 120000;
    power_up();
    wait_ready();
    rsp_ready_percent[0] = 70;
    rsp_ready_percent[1] = 85;

    // Hot lines: two rows of one bank, two columns each, and two lines elsewhere
    subchannel = random_range(0, 3);
    for (int index = 0; index < 4; index++)
      hot[index] = make_line(subchannel, 1, 5, 2, 40 + index / 2, 10 + index % 2);
    hot[4] = make_line((subchannel + 1) % 4, 0, 3, 1, 7, 33);
    hot[5] = make_line((subchannel + 2) % 4, 1, 6, 0, 9, 60);

    // Tight random sequences from both ports, often in the same cycle
    at[0] = cycle + 4;
    at[1] = cycle + 4;
    stop_at = cycle + 800;
    while (cycle < stop_at) begin
      for (int side = 0; side < 2; side++)
        if (mesh_pending[side].size() < 3) begin
          send_random(side, hot[random_range(0, 5)], at[side]);
          at[side] = (at[side] > cycle ? at[side] : cycle) + random_range(0, 3);
        end
      @(posedge clk);
    end
    wait_drained();
    $display("random sequences on hot lines: done at cycle %0d", cycle);

    // A read and a write that arrive as the queued write to their line is picked
    round = 0;
    stop_at = cycle + 800;
    while (cycle < stop_at) begin
      line = hot[round % 4];
      port = random_range(0, 1);
      at[0] = cycle + 2;
      send(port, 1, line, 0, random_strobe(), at[0]);
      at[1] = at[0] + 1 + (round * 7) % 32;
      send(random_range(0, 1), 0, line, random_range(0, 15), '1, at[1]);
      send(random_range(0, 1), 1, line, random_range(0, 15), random_strobe(), at[1]);
      if (random_percent(50))
        send(1 - port, 0, hot[4 + round % 2], 0, '1, at[0]);
      round++;
      wait_cycles(random_range(6, 20));
    end
    wait_drained();
    $display("%0d collisions with a picked write: done at cycle %0d", round, cycle);

    foreach (hot[index])
      send(index % 2, 0, hot[index]);
    wait_drained();
    rsp_ready_percent[0] = 100;
    rsp_ready_percent[1] = 100;

    for (int subchannel = 0; subchannel < 4; subchannel++)
      pick_order_rounds(subchannel);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      queue_limit_rounds(subchannel);
    $display("%0d picks checked for order, %0d column commands for auto-precharge",
             u_dram0.picks_checked + u_dram1.picks_checked + u_dram2.picks_checked + u_dram3.picks_checked,
             u_dram0.precharge_choices + u_dram1.precharge_choices + u_dram2.precharge_choices +
             u_dram3.precharge_choices);
    wait_drained();
    slot_reuse_rounds(24);
    tracker_full_rounds();

    // Entry pairs on one bank and row, on subchannel 0 alone
    order_start(0);
    write_parameter(0, SUB_T_RCD, 40);
    for (int first = 0; first < 11; first++)
      order_shared_entry(0, 0, first, 11);
    for (int first = 0; first < 5; first++)
      order_shared_entry(0, 1, first, 5);
    order_lifted_behind_write();
    write_parameter(0, SUB_T_RCD, 17);
    order_stop(0);
    final_check();
  endtask

  // Tracker slots across subchannels of different RL
  // A read on subchannel 0 has its burst RL 31 cycles after its RD, and the three
  // reads that follow it on subchannel 1, sent once its response has been taken,
  // have theirs 4 cycles after their RD. One of them may take the first read's
  // slot, and its burst must still come after the first read's. Rounds of one
  // shape settle into a fixed pattern of slots, so zero to two lone reads on
  // subchannel 1 ahead of each round vary the slots that the round finds free.
  task automatic slot_reuse_rounds(int rounds);
    logic [19:0] key;
    longint count_before;
    longint start;
    longint round_end;
    logic [31:0] line;
    logic refresh_before;
    refresh_before = refresh_enable;
    write_control(32'h0);
    wait_quiet(400);
    write_parameter(0, SUB_RL, 31);
    write_parameter(1, SUB_RL, 4);
    write_parameter(1, SUB_T_RCD, 2);

    for (int round = 0; round < rounds; round++) begin
      repeat (random_range(0, 2))
        send(0, 0, slot_reuse_line(1, round));
      start = cycle;
      while ((mesh_pending[0].size() > 0 || sb.outstanding_reads[0] > 0) && cycle - start < 200)
        @(posedge clk);

      start = cycle;
      round_end = start + random_range(60, 120);
      key = next_key[0][19:0];
      count_before = accepted_count[0];
      line = slot_reuse_line(0, round);
      send(0, 0, line);
      wait_accepted(0, count_before);
      while (sb.outstanding[0].exists(key) && cycle - start < 200)
        @(posedge clk);
      if (sb.outstanding[0].exists(key)) begin
        fail($sformatf("slot reuse round %0d: no response taken for the read of line %h within 200 cycles", round,
                       line));
        break;
      end
      for (int index = 0; index < 3; index++)
        send(0, 0, slot_reuse_line(1, round));
      while (cycle < round_end)
        @(posedge clk);
    end
    wait_drained();

    write_parameter(0, SUB_RL, int'(reset_timing().rl));
    write_parameter(1, SUB_RL, int'(reset_timing().rl));
    write_parameter(1, SUB_T_RCD, int'(reset_timing().t_rcd));
    write_control({30'h0, refresh_before, 1'b0});
  endtask

  function automatic logic [31:0] slot_reuse_line(int subchannel, int round);
    return make_line(subchannel, random_range(0, 1), random_range(0, 7), random_range(0, 3), 1500 + round % 4,
                     random_range(0, 63));
  endfunction

  // Slot reuse with the tracker full
  // The port's tracker is filled with reads on subchannels 1 to 3 whose responses
  // are held back, so a read that waits at the port takes the first slot that comes
  // free. One response is taken to let read A in, on subchannel 0 with RL 31, and A
  // gets the lowest slot. From 6 cycles before A's RD the responses are taken up to
  // A's, which then follows the few already in the response path. The reads queued
  // behind A take the freed slots in turn. They go to distinct banks of subchannels
  // 1 to 3, which have RL 4 and T_RCD 2, so the one that gets A's slot has its
  // burst as early as the tracker allows. That burst must still come after A's.
  // Row hits would be no faster, and a chain of them breaks when a gap in the
  // accepted reads lets a row close.
  task automatic tracker_full_round(int port);
    localparam int QUEUED = 24;
    logic [19:0] first_key;
    logic [19:0] key;
    longint count_before;
    longint start;
    int activates_before;
    int first_id;
    int reuse_id;
    int slot;

    // Two reads first, so that the tracker's queue of free slots holds the lowest
    // ones and the reads that fill it take their slots in ascending order
    send(port, 0, make_line(2, 0, 0, 2, 1650, random_range(0, 63)));
    send(port, 0, make_line(3, 0, 0, 2, 1650, random_range(0, 63)));
    wait_drained();

    // Fill the tracker
    rsp_hold[port] = 1;
    wait_cycles(2);
    for (int index = 0; index < 256; index++)
      send(port, 0, make_line(1 + index % 3, (index / 3) % 2, (index / 6) % 8, 0, 1600, index / 48));
    start = cycle;
    while (sb.outstanding_reads[port] < 256 && cycle - start < 2000)
      @(posedge clk);
    if (sb.outstanding_reads[port] < 256)
      fail($sformatf("port %0d: %0d reads outstanding after 2000 cycles instead of 256", port,
                     sb.outstanding_reads[port]));
    wait_quiet(40);

    // Read A and the reads queued behind it
    first_key = next_key[port][19:0];
    send(port, 0, make_line(0, random_range(0, 1), random_range(0, 7), random_range(0, 3), 1700,
                            random_range(0, 63)));
    for (int index = 0; index < QUEUED; index++)
      send(port, 0, make_line(1 + index % 3, (index / 3) % 2, index / 6, 1, 1700, random_range(0, 63)));
    count_before = accepted_count[port];
    activates_before = dram_activates[0];
    rsp_take[port] = 1;
    wait_accepted(port, count_before, 200);
    first_id = sb.outstanding[port].exists(first_key) ? sb.outstanding[port][first_key] : -1;

    // Responses up to A's
    start = cycle;
    while (dram_activates[0] == activates_before && cycle - start < 200)
      @(posedge clk);
    wait_cycles(int'(timing[0].t_rcd) - 6);
    rsp_last_key[port] = first_key;
    rsp_until[port] = 1;
    start = cycle;
    while (rsp_until[port] && cycle - start < 400)
      @(posedge clk);
    wait_cycles(150);

    // The read that took A's slot
    if (first_id < 0 || rsp_until[port]) begin
      fail($sformatf("port %0d: read A of the full-tracker round got no response", port));
      rsp_until[port] = 0;
    end else begin
      slot = sb.records[first_id].slot;
      reuse_id = -1;
      for (int index = 1; index <= QUEUED; index++) begin
        key = first_key + 20'(index);
        if (sb.outstanding[port].exists(key) && sb.records[sb.outstanding[port][key]].burst_slot == slot)
          reuse_id = sb.outstanding[port][key];
      end
      if (reuse_id < 0)
        fail($sformatf("port %0d: no read took slot %0d within 150 cycles of A's response", port, slot));
      else
        $display({$sformatf("full tracker, port %0d slot %0d: read A has its RD at cycle %0d, ", port, slot,
                            sb.records[first_id].column_cycle),
                  $sformatf("its response taken at %0d and its burst at %0d; ", sb.records[first_id].take_cycle,
                            sb.records[first_id].burst_cycle),
                  $sformatf("read B is accepted at %0d, has its RD at %0d and its burst at %0d",
                            sb.records[reuse_id].accept_cycle, sb.records[reuse_id].column_cycle,
                            sb.records[reuse_id].burst_cycle)});
    end
    rsp_hold[port] = 0;
    wait_drained();
  endtask

  task automatic tracker_full_rounds();
    logic refresh_before;
    refresh_before = refresh_enable;
    write_control(32'h0);
    wait_quiet(400);
    write_parameter(0, SUB_RL, 31);
    for (int subchannel = 1; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RL, 4);
      write_parameter(subchannel, SUB_T_RCD, 2);
    end

    tracker_full_round(0);
    tracker_full_round(1);

    write_parameter(0, SUB_RL, int'(reset_timing().rl));
    for (int subchannel = 1; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RL, int'(reset_timing().rl));
      write_parameter(subchannel, SUB_T_RCD, int'(reset_timing().t_rcd));
    end
    write_control({30'h0, refresh_before, 1'b0});
  endtask

  // Pick-order rounds
  // A round fills subchannel 0's queues with requests to distinct banks, so that
  // whether an entry's next command could issue follows from the DRAM timing
  // alone, and the DRAM model holds every command to the scheduling rules.
  // Refresh and refresh management stay out of the way meanwhile. Reads go out
  // one a cycle and writes one every two cycles, the rate at which a subchannel
  // takes write data, so that no request waits long on the way.
  int order_row;

  function automatic int requests_waiting(int subchannel);
    case (subchannel)
      0: return u_dram0.requests_waiting();
      1: return u_dram1.requests_waiting();
      2: return u_dram2.requests_waiting();
      default: return u_dram3.requests_waiting();
    endcase
  endfunction

  function automatic logic [31:0] bank_line(int subchannel, int bank, int row, int column);
    /*verilator no_inline_task*/
    return make_line(subchannel, bank / 32, (bank / 4) % 8, bank % 4, row, column);
  endfunction

  // Distinct banks, alternating between the ranks unless one is given
  function automatic void pick_banks(int count, int rank, output int banks [$]);
    int pool [2][$];
    banks.delete();
    /*verilator unroll_disable*/
    for (int side = 0; side < 2; side++) begin
      for (int bank = 0; bank < 32; bank++)
        pool[side].push_back(32 * side + bank);
      /*verilator unroll_disable*/
      for (int index = 31; index > 0; index--) begin
        int other;
        int held;
        other = random_range(0, index);
        held = pool[side][index];
        pool[side][index] = pool[side][other];
        pool[side][other] = held;
      end
    end
    for (int index = 0; index < count; index++)
      banks.push_back(pool[rank < 0 ? index % 2 : rank].pop_front());
  endfunction

  // The pick order is only checked while no other subchannel has traffic, because
  // a port may hold a request behind one for another subchannel.
  task automatic order_start(int subchannel, bit checking = 1);
    write_control(32'h0);
    write_parameter(subchannel, SUB_RAAIMT, 255);
    write_parameter(subchannel, SUB_RAAMMT, 255);
    wait_quiet(400);
    order_tracking[subchannel] = 1;
    order_checking[subchannel] = checking;
  endtask

  task automatic order_stop(int subchannel);
    order_checking[subchannel] = 0;
    order_tracking[subchannel] = 0;
    write_parameter(subchannel, SUB_RAAIMT, 32);
    write_parameter(subchannel, SUB_RAAMMT, 96);
  endtask

  task automatic order_settle(int subchannel, int limit = 5000);
    longint start;
    start = cycle;
    while (mesh_pending[0].size() > 0 || mesh_pending[1].size() > 0 || mesh0_req_valid || mesh1_req_valid ||
           sb.pending_count() > 0 || requests_waiting(subchannel) > 0 ||
           cycle - last_access_cycle[subchannel] < 30) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("subchannel %0d: %0d requests still waiting %0d cycles into a pick-order round", subchannel,
                       requests_waiting(subchannel), limit));
        break;
      end
    end
  endtask

  function automatic int order_qos(int urgent_percent);
    return random_percent(urgent_percent) ? random_range(12, 15) : random_range(0, 11);
  endfunction

  // Reads and writes in a random order; port -1 alternates between the ports
  task automatic order_round(int subchannel, int reads, int writes, int urgent_percent, int port);
    int banks [$];
    bit kinds [$];
    longint at [2];
    if (trace)
      $display("%0d: pick order, %0d reads and %0d writes", cycle, reads, writes);
    pick_banks(reads + writes, -1, banks);
    for (int index = 0; index < reads + writes; index++)
      kinds.push_back(index >= reads);
    for (int index = reads + writes - 1; index > 0; index--) begin
      int other;
      bit held;
      other = random_range(0, index);
      held = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = held;
    end
    order_row++;
    at[0] = cycle + 2;
    at[1] = cycle + 2;
    foreach (banks[index]) begin
      int side;
      side = port < 0 ? index % 2 : port;
      send(side, kinds[index], bank_line(subchannel, banks[index], order_row, random_range(0, 63)),
           order_qos(urgent_percent), '1, at[side]);
      at[side] += kinds[index] ? 2 : 1;
      if (port < 0)
        at[1 - side] = at[side] > at[1 - side] ? at[side] : at[1 - side];
    end
    order_settle(subchannel);
  endtask

  // A read and a younger write to one open row, behind some reads and writes that
  // take longer to reach their column command. The read must go first. The writes
  // ahead are on the other rank, so that their T_WTR does not hold the read.
  task automatic order_shared_row(int subchannel, int reads_ahead, int writes_ahead);
    int banks [$];
    int shared [$];
    longint at;
    pick_banks(reads_ahead + writes_ahead, 0, banks);
    pick_banks(1, 1, shared);
    order_row++;
    at = cycle + 2;
    for (int index = 0; index < reads_ahead + writes_ahead; index++) begin
      bit write;
      write = index >= reads_ahead;
      send(0, write, bank_line(subchannel, banks[index], order_row, random_range(0, 63)), 0, '1, at);
      at += write ? 2 : 1;
    end
    send(0, 0, bank_line(subchannel, shared[0], order_row, 20), 0, '1, at + 20);
    send(0, 1, bank_line(subchannel, shared[0], order_row, 21), 0, '1, at + 21);
    order_settle(subchannel);
  endtask

  // An urgent write that misses a row, and a younger read that hits it. A waiting
  // write opens the row first, and a long T_RAS keeps it open. The read may not
  // take the row from under the urgent write.
  task automatic order_urgent_miss(int subchannel, int reads_ahead, int writes_ahead);
    int banks [$];
    int shared [$];
    longint at;
    pick_banks(reads_ahead + writes_ahead, 0, banks);
    pick_banks(1, 1, shared);
    order_row++;
    at = cycle + 2;
    send(0, 1, bank_line(subchannel, shared[0], order_row, 1), 0, '1, at);
    at += 2;
    for (int index = 0; index < reads_ahead + writes_ahead - 1; index++) begin
      bit write;
      write = index >= reads_ahead;
      send(0, write, bank_line(subchannel, banks[index], order_row, random_range(0, 63)), 0, '1, at);
      at += write ? 2 : 1;
    end
    send(0, 1, bank_line(subchannel, shared[0], order_row + 1, 2), 15, '1, at);
    send(0, 0, bank_line(subchannel, shared[0], order_row, 3), 0, '1, at + 14);
    order_row++;
    order_settle(subchannel);
  endtask

  // Writes that turn urgent by age while T_FAW holds back their ACTs, then younger
  // writes of urgent QoS, which must wait behind them
  task automatic order_aged(int subchannel, bit write, int count);
    int banks [$];
    int spacing;
    pick_banks(count + 3, 0, banks);
    order_row++;
    spacing = write ? 2 : 1;
    for (int index = 0; index < count + 3; index++)
      send(write ? index % 2 : 0, write, bank_line(subchannel, banks[index], order_row, random_range(0, 63)),
           index < count ? 0 : 15, '1, cycle + 2 + spacing * index + (index < count ? 0 : 20));
    order_settle(subchannel);
  endtask

  // Reads and writes of random QoS under a random age limit and batch size. Some
  // reads of urgent QoS go to the line of an earlier write, behind which they wait.
  task automatic order_mixed(int subchannel, int reads, int writes);
    int banks [$];
    bit kinds [$];
    logic [31:0] written [$];
    longint written_at [$];
    longint at;
    int high;
    high = random_range(4, 12);
    write_parameter(subchannel, SUB_AGE_LIMIT, random_range(30, 120));
    write_parameter(subchannel, SUB_WR_HIGH, high);
    write_parameter(subchannel, SUB_WR_LOW, random_range(0, high - 1));
    pick_banks(reads + writes, -1, banks);
    for (int index = 0; index < reads + writes; index++)
      kinds.push_back(index >= reads);
    for (int index = reads + writes - 1; index > 0; index--) begin
      int other;
      bit held;
      other = random_range(0, index);
      held = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = held;
    end
    order_row++;
    at = cycle + 2;
    foreach (banks[index]) begin
      logic [31:0] line;
      int qos;
      line = bank_line(subchannel, banks[index], order_row, random_range(0, 63));
      qos = order_qos(25);
      if (!kinds[index] && written.size() > 0 && written_at[0] + 14 <= at && random_percent(30)) begin
        line = written.pop_front();
        void'(written_at.pop_front());
        qos = 15;
      end else if (kinds[index]) begin
        written.push_back(line);
        written_at.push_back(at);
      end
      send(0, kinds[index], line, qos, '1, at);
      at += kinds[index] ? 2 : 1;
    end
    order_settle(subchannel);
    write_parameter(subchannel, SUB_AGE_LIMIT, 100);
    write_parameter(subchannel, SUB_WR_HIGH, sub_register(20).reset);
    write_parameter(subchannel, SUB_WR_LOW, sub_register(21).reset);
  endtask

  // Sixteen requests of one kind, where each shares its bank and row with the one
  // that arrives apart places later, if any
  task automatic order_pairs(int subchannel, bit write, int apart);
    int banks [$];
    int slot [16];
    int slots;
    pick_banks(16, -1, banks);
    slots = 0;
    foreach (slot[index])
      slot[index] = -1;
    foreach (slot[index])
      if (slot[index] < 0) begin
        slot[index] = slots;
        if (index + apart < 16)
          slot[index + apart] = slots;
        slots++;
      end
    order_row++;
    foreach (slot[index])
      send(write ? index % 2 : 0, write, bank_line(subchannel, banks[slot[index]], order_row, index), 0, '1,
           cycle + 2 + (write ? 2 : 1) * index);
    order_settle(subchannel);
  endtask

  // Requests of one kind in the entries up to last, each to a bank of its own but
  // for the one in entry last, which goes to the row of the one in entry first.
  // With the queue empty and a long T_RCD, the requests take the entries in order
  // of arrival and stay queued, so the older one's CAS must leave the row open.
  task automatic order_shared_entry(int subchannel, bit write, int first, int last);
    order_row++;
    for (int index = 0; index <= last; index++) begin
      int entry_bank;
      entry_bank = index == last ? first : index;
      send(write ? index % 2 : 0, write,
           bank_line(subchannel, 32 * (entry_bank % 2) + 4 * (entry_bank / 2 % 8) + entry_bank / 16, order_row,
                     index), 0, '1, cycle + 2 + (write ? 2 : 1) * index);
    end
    order_settle(subchannel);
  endtask

  // An urgent read behind a write to its line makes the write urgent, so the two go
  // ahead of the older reads, which the write's T_WTR then holds back
  task automatic order_lifted(int subchannel, int fillers);
    int banks [$];
    logic [31:0] line;
    longint at;
    pick_banks(fillers + 1, 0, banks);
    order_row++;
    line = bank_line(subchannel, banks[0], order_row, 40);
    at = cycle + 2;
    send(0, 0, bank_line(subchannel, banks[0], order_row, 41), 0, '1, at);
    send(0, 1, line, 0, '1, at + 1);
    for (int index = 1; index <= fillers; index++)
      send(0, 0, bank_line(subchannel, banks[index], order_row, random_range(0, 39)), 0, '1, at + 1 + index);
    send(0, 0, line, 15, '1, at + fillers + 14);
    order_settle(subchannel);
  endtask

  // An urgent read behind a read to its line, during a write batch, with an older
  // write that misses the same bank. The urgent read makes the read ahead of it
  // urgent, and both are ahead of the write, which may not precharge its row or open
  // the bank first. T_CCD_L holds the urgent read back past T_RTP, so the row could
  // be closed meanwhile.
  task automatic order_lifted_miss(int subchannel, int fillers);
    int banks [$];
    logic [31:0] line;
    longint at;
    pick_banks(fillers + 2, 0, banks);
    order_row++;
    line = bank_line(subchannel, banks[0], order_row, 40);
    at = cycle + 2;
    for (int index = 1; index <= fillers; index++)
      send(0, 0, bank_line(subchannel, banks[index], order_row, random_range(0, 39)), 0, '1, at + index - 1);
    send(0, 0, line, 0, '1, at + fillers);
    send(1, 1, bank_line(subchannel, banks[fillers + 1], order_row, 41), 0, '1, at + fillers);
    send(1, 1, bank_line(subchannel, banks[0], order_row + 1, 42), 0, '1, at + fillers + 2);
    send(0, 0, line, 15, '1, at + fillers + 14);
    order_row++;
    order_settle(subchannel);
  endtask

  // A read made urgent behind an older write that holds its bank open. Ten reads
  // to rank 1 take read entries 0 to 9, where T_RCD 63 keeps them queued, and a
  // write to rank 1 takes write entry 0. W, a QoS-0 write to row 2601 of rank 0
  // BG 3 BA 2, takes write entry 1 and opens its row, in the batch that the two
  // writes start. R, a QoS-0 read to row 2602 of the bank, then takes read entry
  // 10 behind W, and U, a QoS-15 read to R's line, makes R urgent at once. R's PRE
  // can issue T_RAS after W's ACT and W's WR only T_RCD after it, so R must close
  // the row before W's WR.
  task automatic order_lifted_behind_write();
    logic [31:0] line;
    logic [31:0] reads_before;
    logic [31:0] writes_before;
    logic [19:0] key;
    longint sent;
    longint activated;
    longint lifted;
    longint closed;
    longint written;

    write_parameter(0, SUB_T_RCD, 63);
    write_parameter(0, SUB_WR_HIGH, 2);
    write_parameter(0, SUB_WR_LOW, 0);
    command_log_start(0);
    reads_before = dram_reads[0];
    writes_before = dram_writes[0];

    // Fillers and W
    sent = cycle;
    for (int index = 0; index < 10; index++)
      send(0, 0, sweep_filler(index, 2600), 0);
    send(1, 1, sweep_filler(10, 2600), 0);
    send(1, 1, make_line(0, 0, 3, 2, 2601, 41), 0);
    wait_logged(CMD_ACT, 0, 3, 2, sent, 1000, activated);

    // R and U. The fillers and both writes must still hold their entries once U is
    // queued, with none of their column commands by then.
    line = make_line(0, 0, 3, 2, 2602, 40);
    send(0, 0, line, 0);
    key = next_key[0][19:0];
    send(0, 0, line, 15);
    lifted = -1;
    while (activated >= 0 && lifted < 0 && cycle - activated < 1000) begin
      @(posedge clk);
      lifted = accept_cycle_of(0, key);
    end
    wait_cycles(12);
    if (dram_reads[0] != reads_before || dram_writes[0] != writes_before)
      fail($sformatf("urgent read behind a write: a column command by cycle %0d, too early for R to take read entry 10 behind W",
                     cycle));
    order_settle(0);
    command_log_on = 0;

    closed = first_close_logged(0, 3, 2, activated);
    written = first_logged(CMD_WR, 0, 3, 2, activated);
    if (activated < 0)
      fail("urgent read behind a write: no ACT for W within 1000 cycles");
    else if (lifted < 0 || lifted + 12 > activated + timing[0].t_ras)
      fail($sformatf("urgent read behind a write: U accepted at cycle %0d, too late for W's ACT at cycle %0d", lifted,
                     activated));
    else if (written < 0)
      fail("urgent read behind a write: no WR for W");
    else if (closed < 0 || closed >= written)
      fail($sformatf("subchannel 0: WR at cycle %0d for W to the row opened at cycle %0d, before a PRE for R, urgent since U's acceptance at cycle %0d, which could issue from cycle %0d",
                     written, activated, lifted, activated + timing[0].t_ras));
    else
      $display("urgent read behind a write: W's row opened at cycle %0d and closed for R at cycle %0d, W's WR at cycle %0d",
               activated, closed, written);
    write_parameter(0, SUB_WR_HIGH, sub_register(20).reset);
    write_parameter(0, SUB_WR_LOW, sub_register(21).reset);
  endtask

  // Both queues full, each entry to a bank of its own, so every column command
  // carries auto-precharge. One kind fills its queue first, and the long T_RCD keeps
  // the entries of the other as row hits while the first ones issue. Delaying the
  // second kind by a cycle or more moves its picks against those of the first.
  task automatic order_full(int subchannel, int banks [$], bit reads_first, int delay);
    longint at;
    order_row++;
    at = cycle + 2;
    for (int index = 0; index < 16; index++) begin
      send(0, 1, bank_line(subchannel, banks[index], order_row, index), 0, '1,
           at + 2 * index + (reads_first ? 16 + delay : 0));
      send(1, 0, bank_line(subchannel, banks[16 + index], order_row, 16 + index), 0, '1,
           at + index + (reads_first ? 0 : 16 + delay));
    end
    order_settle(subchannel);
  endtask

  // Urgent reads while writes are drained
  task automatic order_batch(int subchannel, int fillers, int writes);
    int banks [$];
    longint at;
    pick_banks(fillers + writes + 2, 0, banks);
    order_row++;
    at = cycle + 2;
    for (int index = 0; index < fillers; index++)
      send(0, 0, bank_line(subchannel, banks[index], order_row, random_range(0, 63)), 0, '1, at + index);
    for (int index = 0; index < writes; index++)
      send(index % 2, 1, bank_line(subchannel, banks[fillers + index], order_row, random_range(0, 63)), 0, '1,
           at + fillers + 2 * index);
    for (int index = 0; index < 2; index++)
      send(0, 0, bank_line(subchannel, banks[fillers + writes + index], order_row, random_range(0, 63)), 15, '1,
           at + fillers + 2 * writes + 6 + 2 * index);
    order_settle(subchannel);
  endtask

  // A read while the batch's only write left waits for its bank: the read must not
  // wait with it
  task automatic order_batch_gap(int subchannel);
    int banks [$];
    longint at;
    pick_banks(2, -1, banks);
    order_row++;
    at = cycle + 2;
    send(0, 1, bank_line(subchannel, banks[0], order_row, 1), 0, '1, at);
    send(0, 1, bank_line(subchannel, banks[0], order_row + 1, 2), 0, '1, at + 2);
    send(0, 0, bank_line(subchannel, banks[1], order_row, 3), 0, '1, at + 30);
    order_row++;
    order_settle(subchannel);
  endtask

  // Subchannel 0, which the partition's own runs watch, takes every round. Each
  // repeated round runs on one of the other three as well, in turn.
  int round_turn;

  function automatic bit takes_round(int subchannel, int index);
    return subchannel == 0 || index % 3 == subchannel - 1;
  endfunction

  function automatic bit next_turn(int subchannel);
    round_turn++;
    return takes_round(subchannel, round_turn - 1);
  endfunction

  // A write and then a read of its line, which waits for the write and so takes
  // its row with auto-precharge, and a read of another row of the bank behind
  // them. The read's close must wait out T_WRPRE from the write, which here ends
  // later than T_RTP from the read, and the next ACT follows it by T_RP.
  task automatic order_write_recovery(int subchannel, int gap);
    int banks [$];
    logic [31:0] line;
    longint at;
    pick_banks(1, -1, banks);
    order_row++;
    line = bank_line(subchannel, banks[0], order_row, 30);
    at = cycle + 2;
    send(0, 1, line, 0, '1, at);
    send(0, 0, line, 0, '1, at + gap);
    send(0, 0, bank_line(subchannel, banks[0], order_row + 1, 31), 0, '1, at + gap + 1);
    order_row++;
    order_settle(subchannel);
  endtask

  task automatic pick_order_rounds(int subchannel);
    int lifted_fillers [5];
    int read_depths [4];
    int write_depths [4];
    lifted_fillers = '{8, 3, 12, 6, 5};
    read_depths = '{2, 5, 8, 11};
    write_depths = '{0, 3, 8, 11};
    order_start(subchannel);
    write_parameter(subchannel, SUB_AGE_LIMIT, 100);
    round_turn = 0;
    for (int round = 0; round < 4; round++)
      if (next_turn(subchannel))
        order_round(subchannel, 16, 0, 25, round % 2);
    for (int round = 0; round < 3; round++)
      if (next_turn(subchannel))
        order_round(subchannel, 0, 16, 25, -1);
    for (int round = 0; round < 3; round++)
      if (next_turn(subchannel))
        order_round(subchannel, 8, 8, 25, round % 2);
    for (int round = 0; round < 3; round++)
      if (next_turn(subchannel))
        order_mixed(subchannel, 16, 12);

    // Entries that turn urgent by age
    write_parameter(subchannel, SUB_AGE_LIMIT, 24);
    order_round(subchannel, 0, 16, 0, -1);
    order_round(subchannel, 16, 0, 0, 0);
    write_parameter(subchannel, SUB_AGE_LIMIT, 8);
    write_parameter(subchannel, SUB_T_FAW, 24);
    order_aged(subchannel, 1, 12);
    order_aged(subchannel, 1, 9);
    order_aged(subchannel, 0, 12);
    write_parameter(subchannel, SUB_T_FAW, 12);
    write_parameter(subchannel, SUB_AGE_LIMIT, 1024);

    // Long T_RCD keeps entries queued, and equal T_WTR holds every read of the rank
    // for the same time after a write
    write_parameter(subchannel, SUB_T_RCD, 40);
    write_parameter(subchannel, SUB_T_WTR_L, 22);
    foreach (lifted_fillers[fillers])
      if (next_turn(subchannel))
        order_lifted(subchannel, lifted_fillers[fillers]);
    foreach (read_depths[reads])
      foreach (write_depths[writes])
        if (next_turn(subchannel))
          order_shared_row(subchannel, read_depths[reads], write_depths[writes]);
    write_parameter(subchannel, SUB_T_RAS, 60);
    foreach (read_depths[reads])
      if (next_turn(subchannel))
        order_urgent_miss(subchannel, read_depths[reads], write_depths[3 - reads] > 0 ? write_depths[3 - reads] : 1);
    write_parameter(subchannel, SUB_T_RAS, 34);
    for (int apart = 1; apart <= 8; apart++) begin
      if (next_turn(subchannel))
        order_pairs(subchannel, 0, apart);
      if (next_turn(subchannel))
        order_pairs(subchannel, 1, apart);
    end
    write_parameter(subchannel, SUB_AGE_LIMIT, 100);
    order_round(subchannel, 16, 16, 25, 0);
    order_mixed(subchannel, 16, 16);
    write_parameter(subchannel, SUB_AGE_LIMIT, 1024);
    write_parameter(subchannel, SUB_T_RCD, 17);
    write_parameter(subchannel, SUB_T_WTR_L, 29);

    // Batches
    write_parameter(subchannel, SUB_WR_HIGH, 6);
    write_parameter(subchannel, SUB_WR_LOW, 1);
    order_batch(subchannel, 4, 12);
    order_batch(subchannel, 2, 10);
    write_parameter(subchannel, SUB_WR_HIGH, 2);
    write_parameter(subchannel, SUB_WR_LOW, 0);
    for (int round = 0; round < 3; round++)
      if (next_turn(subchannel))
        order_batch_gap(subchannel);
    write_parameter(subchannel, SUB_WR_HIGH, sub_register(20).reset);
    write_parameter(subchannel, SUB_WR_LOW, sub_register(21).reset);

    // Write recovery
    for (int gap = 1; gap <= 13; gap += 4)
      order_write_recovery(subchannel, gap);
    order_stop(subchannel);
  endtask

  // Rounds at the limits of the queues. They run after all the other rounds, which
  // keep the random draws that they have always had.
  task automatic queue_limit_rounds(int subchannel);
    int miss_fillers [3];
    int full_banks [$];
    miss_fillers = '{9, 2, 13};
    order_start(subchannel);
    write_parameter(subchannel, SUB_T_RCD, 40);
    write_parameter(subchannel, SUB_T_CCD_L, 15);
    write_parameter(subchannel, SUB_WR_LOW, 0);
    write_parameter(subchannel, SUB_WR_HIGH, 2);
    foreach (miss_fillers[index])
      if (takes_round(subchannel, index))
        order_lifted_miss(subchannel, miss_fillers[index]);
    write_parameter(subchannel, SUB_WR_HIGH, sub_register(20).reset);
    write_parameter(subchannel, SUB_WR_LOW, sub_register(21).reset);
    write_parameter(subchannel, SUB_T_CCD_L, 6);
    write_parameter(subchannel, SUB_T_RCD, 63);
    pick_banks(32, -1, full_banks);
    for (int reads_first = 0; reads_first < 2; reads_first++)
      for (int delay = 0; delay < 4; delay++)
        if (takes_round(subchannel, 4 * reads_first + delay))
          order_full(subchannel, full_banks, reads_first[0], delay);
    write_parameter(subchannel, SUB_T_RCD, 17);
    order_stop(subchannel);
  endtask

  // Starvation: a row-hit stream at high QoS against one older row miss, all from port 0 so that
  // the router's QoS order does not hold the miss back
  bit hit_stream_on;
  int hit_row;
  int hit_column;

  task automatic hit_stream(int subchannel);
    longint next_at;
    next_at = cycle + 1;
    while (hit_stream_on) begin
      if (mesh_pending[0].size() < 2) begin
        send(0, 0, make_line(subchannel, 0, 3, 2, hit_row, hit_column), 15, '1, next_at);
        hit_column = (hit_column + 1) % 64;
        next_at += 5;
      end
      @(posedge clk);
    end
  endtask

  // On every bank of each subchannel, two row hits, an urgent row miss and two more
  // hits. The later hits must wait for the miss, which has to precharge the row.
  task automatic urgent_miss_sweep();
    for (int rank = 0; rank < 2; rank++)
      for (int bank = 0; bank < 4; bank++) begin
        order_row++;
        for (int group = 0; group < 8; group++)
          for (int subchannel = 0; subchannel < 4; subchannel++) begin
            send(0, 0, make_line(subchannel, rank, group, bank, order_row, 0), 0);
            send(0, 0, make_line(subchannel, rank, group, bank, order_row, 1), 0);
            send(0, 0, make_line(subchannel, rank, group, bank, order_row + 1, 2), 15);
            send(0, 0, make_line(subchannel, rank, group, bank, order_row, 3), 0);
            send(0, 0, make_line(subchannel, rank, group, bank, order_row, 4), 0);
          end
        order_row++;
        for (int subchannel = 0; subchannel < 4; subchannel++)
          order_settle(subchannel);
      end
  endtask

  // Row hits on subchannel 0, kept a fixed number ahead of its RD commands so
  // that they do not pile up while the bank is closed, and a row miss waits
  // behind only a few older hits
  task automatic hit_window(int depth);
    logic [31:0] reads_before;
    int sent;
    reads_before = dram_reads[0];
    sent = 0;
    while (hit_stream_on) begin
      if (mesh_pending[0].size() == 0 && sent - int'(dram_reads[0] - reads_before) < depth) begin
        send(0, 0, make_line(0, 0, 3, 2, hit_row, hit_column), 15);
        hit_column = (hit_column + 1) % 64;
        sent++;
      end
      @(posedge clk);
    end
  endtask

  // Write acknowledgement of a port's request, found by its source and tag
  task automatic wait_acknowledged(int port, logic [19:0] key, int limit, output bit seen);
    longint start;
    start = cycle;
    while (!(rsp_valid[port] === 1'b1 && rsp_write[port] && {rsp_source[port], rsp_tag[port]} == key) &&
           cycle - start < limit)
      @(posedge clk);
    seen = cycle - start < limit;
  endtask

  // A row-miss write on subchannel 0, held off by row hits, in each write entry
  // in turn. A write takes the lowest free entry, so the round for entry k first
  // sends k writes to other banks, and the long T_RCD keeps them queued until the
  // miss has arrived. The writes come from port 1, so that the hits never stop.
  // Each round starts once the hit row serves reads again after the last miss.
  // Rank 1 takes eleven of the writes ahead, because a rank may hold at most 12
  // entries of a queue, and rank 0 the rest, in bank groups away from the hits.
  function automatic logic [31:0] sweep_filler(int index, int row);
    if (index < 11)
      return make_line(0, 1, index % 8, index / 8, row, index);
    return make_line(0, 0, index - 7, 0, row, index);
  endfunction

  task automatic write_age_sweep();
    int age_limit;
    longint accepted;
    longint count_before;
    longint start;
    logic [31:0] writes_before;
    logic [31:0] reads_before;
    logic [31:0] miss_line;
    logic [19:0] miss_key;
    bit acknowledged;
    // Short age limit, to keep the rounds short
    age_limit = 16;
    write_parameter(0, SUB_T_RCD, 40);
    write_parameter(0, SUB_AGE_LIMIT, age_limit);
    hit_row = 1100;
    hit_column = 0;
    hit_stream_on = 1;
    fork
      hit_window(4);
    join_none

    for (int entry = 0; entry < 16; entry++) begin
      reads_before = dram_reads[0];
      start = cycle;
      while (dram_reads[0] == reads_before && cycle - start < 1000)
        @(posedge clk);
      if (dram_reads[0] == reads_before)
        fail($sformatf("write entry %0d: no read of the hit row within 1000 cycles", entry));

      // Writes ahead of the miss, then the miss
      writes_before = dram_writes[0];
      count_before = accepted_count[1];
      for (int index = 0; index < entry; index++)
        send(1, 1, sweep_filler(index, 2200 + entry), 0);
      miss_line = make_line(0, 0, 3, 2, 2100 + entry, 7);
      watch_subchannel = 0;
      watch_location = line_location(miss_line);
      watch_cycle = -1;
      watch_on = 1;
      miss_key = next_key[1][19:0];
      send(1, 1, miss_line, 0);
      start = cycle;
      while (accepted_count[1] < count_before + entry + 1 && cycle - start < 1000)
        @(posedge clk);
      if (accepted_count[1] < count_before + entry + 1)
        fail($sformatf("write entry %0d: port 1 accepted %0d of %0d writes in 1000 cycles", entry,
                       accepted_count[1] - count_before, entry + 1));
      accepted = last_accept_cycle[1];

      // The writes ahead must still be queued when the miss is handed to the
      // subchannel, which its acknowledgement shows. A WR reaches the DFI port a
      // few cycles after its entry is freed, so none may come within four cycles
      // of the acknowledgement.
      wait_acknowledged(1, miss_key, 1000, acknowledged);
      if (!acknowledged)
        fail($sformatf("write entry %0d: row miss accepted at cycle %0d not acknowledged in 1000 cycles", entry,
                       accepted));
      wait_cycles(4);
      if (dram_writes[0] != writes_before)
        fail($sformatf("write entry %0d: a write sent ahead of the row miss issued by cycle %0d, too early for the miss to take that entry",
                       entry, cycle));

      while (watch_cycle < 0 && cycle - accepted <= age_limit + 200)
        @(posedge clk);
      watch_on = 0;
      if (watch_cycle < 0)
        fail($sformatf("row miss (write) in write entry %0d accepted at cycle %0d not served within %0d cycles, AGE_LIMIT %0d",
                       entry, accepted, age_limit + 200, age_limit));
      else if (watch_cycle - accepted > age_limit + 200)
        fail($sformatf("row miss (write) in write entry %0d accepted at cycle %0d served at cycle %0d, past AGE_LIMIT %0d + 200",
                       entry, accepted, watch_cycle, age_limit));
      else
        $display("row miss (write) in write entry %0d with AGE_LIMIT %0d served %0d cycles after acceptance", entry,
                 age_limit, watch_cycle - accepted);
      if (watch_cycle < 0)
        break;

      start = cycle;
      while (dram_writes[0] - writes_before < 32'(entry + 1) && cycle - start < 1000)
        @(posedge clk);
      if (dram_writes[0] - writes_before < 32'(entry + 1))
        fail($sformatf("write entry %0d: %0d of %0d writes issued in 1000 cycles", entry, dram_writes[0] - writes_before,
                       entry + 1));
    end

    hit_stream_on = 0;
    order_settle(0);
  endtask

  // An urgent request behind a QoS-0 one to its line, with that one in each entry
  // of its queue. On subchannel 0, k QoS-0 requests of one kind to banks of their
  // own (the fillers of the write-entry sweep) hold entries 0 to k - 1, since the
  // long T_RCD keeps them queued, and W of the same kind then takes entry k. Once
  // W is queued, U, a QoS-15 request of the other kind to W's line, follows, and Y,
  // a QoS-15 request of U's kind to the next column of the row. U makes W urgent,
  // so W is not barred by U and goes ahead of the fillers, and U follows W as soon
  // as the DRAM timing allows. Only W's ACT, T_RCD, the fillers' column commands
  // and the turnaround to U's kind stand in between, so we allow the 200 cycles
  // that the documents give after a wait ends, counted from U's acceptance. A W
  // that is not made urgent waits for its own AGE_LIMIT, set to 1024 here. Y may
  // not take a column command to the bank before U.
  task automatic lifted_entry_round(bit write, int entry);
    string kind;
    string urgent_kind;
    string round;
    int row;
    bit acknowledged;
    logic [31:0] line;
    logic [31:0] columns_before;
    logic [19:0] key;
    longint start;
    longint queued;
    longint accepted;
    longint own_cycle;
    longint urgent_cycle;
    longint younger_cycle;
    kind = write ? "write" : "read";
    urgent_kind = write ? "read" : "write";
    round = $sformatf("QoS-15 %s behind a QoS-0 %s in %s entry %0d", urgent_kind, kind, kind, entry);
    row = 2400 + (write ? 0 : 16) + entry;
    line = make_line(0, 0, 3, 2, row, 7);
    bank_watch_start(0, line);
    columns_before = write ? dram_writes[0] : dram_reads[0];

    // Fillers and W
    for (int index = 0; index < entry; index++)
      send(0, write, sweep_filler(index, row), 0);
    key = next_key[0][19:0];
    send(0, write, line, 0);
    start = cycle;
    while (accept_cycle_of(0, key) < 0 && cycle - start < 1000)
      @(posedge clk);

    // A write is queued once it is acknowledged, and a read reaches its entry
    // within the 8 cycles that an idle subchannel takes to its ACT. The fillers
    // must still be queued then, with none of their column commands within four
    // cycles.
    queued = accept_cycle_of(0, key) + 8;
    if (write) begin
      wait_acknowledged(0, key, 1000, acknowledged);
      queued = cycle;
    end
    while (cycle < queued + 4)
      @(posedge clk);
    if ((write ? dram_writes[0] : dram_reads[0]) != columns_before)
      fail($sformatf("%s: a filler issued by cycle %0d, too early for W to take that entry", round, cycle));

    // U and Y
    key = next_key[0][19:0];
    send(0, !write, line, 15);
    send(0, !write, make_line(0, 0, 3, 2, row, 8), 15);
    start = cycle;
    while (accept_cycle_of(0, key) < 0 && cycle - start < 1000)
      @(posedge clk);
    accepted = accept_cycle_of(0, key);
    urgent_cycle = -1;
    while (accepted >= 0 && urgent_cycle < 0 && cycle - accepted <= 200) begin
      @(posedge clk);
      urgent_cycle = bank_column_cycle(row, 7, !write);
    end
    order_settle(0);
    bank_watch_on = 0;

    own_cycle = bank_column_cycle(row, 7, write);
    younger_cycle = bank_column_cycle(row, 8, !write);
    if (accepted < 0)
      fail($sformatf("%s: U was never accepted", round));
    else if (own_cycle >= 0 && own_cycle <= accepted)
      fail($sformatf("%s: W served at cycle %0d, before U was accepted at cycle %0d", round, own_cycle, accepted));
    else if (urgent_cycle < 0 || urgent_cycle - accepted > 200)
      fail($sformatf("%s: U accepted at cycle %0d not served within 200 cycles, AGE_LIMIT %0d", round, accepted,
                     timing[0].age_limit));
    else if (younger_cycle >= 0 && younger_cycle < urgent_cycle)
      fail($sformatf("%s: U accepted at cycle %0d served at cycle %0d, after the younger Y at cycle %0d", round,
                     accepted, urgent_cycle, younger_cycle));
    else
      $display("%s: %s %0d cycles after acceptance", round, write ? "RD" : "WR", urgent_cycle - accepted);
  endtask

  task automatic lifted_entry_sweep();
    write_parameter(0, SUB_T_RCD, 40);
    write_parameter(0, SUB_AGE_LIMIT, 1024);
    for (int entry = 0; entry < 16; entry++)
      lifted_entry_round(1, entry);
    for (int entry = 0; entry < 16; entry++)
      lifted_entry_round(0, entry);
  endtask

  task automatic test_starvation();
    int age_limit;
    int subchannel;
    longint accepted;
    longint count_before;
    logic [31:0] miss_line;
    bit write;
    watchdog_cycles = 30000;
    subchannel = 1;
    power_up();
    write_control(32'h0);
    wait_ready();

    for (int round = 0; round < 3; round++) begin
      age_limit = round == 0 ? 64 : (round == 1 ? 150 : 100);
      write = round == 2;
      apb_write(sub_address(subchannel, SUB_AGE_LIMIT), age_limit);
      hit_row = 1000 + round;
      hit_column = 0;
      hit_stream_on = 1;
      fork
        hit_stream(subchannel);
      join_none
      wait_cycles(300);

      miss_line = make_line(subchannel, 0, 3, 2, 2000 + round, 7);
      watch_subchannel = subchannel;
      watch_location = line_location(miss_line);
      watch_cycle = -1;
      watch_on = 1;
      hit_stream_on = 0;
      wait (mesh_pending[0].size() == 0);
      count_before = accepted_count[0];
      send(0, write, miss_line, 0);
      hit_stream_on = 1;
      fork
        hit_stream(subchannel);
      join_none
      wait_accepted(0, count_before);
      accepted = last_accept_cycle[0];
      while (watch_cycle < 0 && cycle - accepted < age_limit + 1000)
        @(posedge clk);
      watch_on = 0;
      if (watch_cycle < 0)
        fail($sformatf("row miss (%s) accepted at cycle %0d not served within %0d cycles, AGE_LIMIT %0d",
                       write ? "write" : "read", accepted, age_limit + 1000, age_limit));
      else if (watch_cycle - accepted > age_limit + 200)
        fail($sformatf("row miss (%s) accepted at cycle %0d served at cycle %0d, past AGE_LIMIT %0d + 200",
                       write ? "write" : "read", accepted, watch_cycle, age_limit));
      else
        $display("row miss (%s) with AGE_LIMIT %0d served %0d cycles after acceptance", write ? "write" : "read",
                 age_limit, watch_cycle - accepted);
      hit_stream_on = 0;
      wait_drained();
    end

    for (int index = 0; index < 4; index++)
      order_start(index, 0);
    urgent_miss_sweep();
    write_age_sweep();
    lifted_entry_sweep();
    for (int index = 0; index < 4; index++)
      order_stop(index);

    write_control(32'h0);
    for (int index = 0; index < 4; index++)
      write_parameter(index, SUB_AGE_LIMIT, 64);
    aged_behind_urgent(2, 0, 0);
    aged_behind_urgent(2, 1, 1);
    aged_behind_urgent(0, 0, 1);
    write_parameter(1, SUB_AGE_LIMIT, 300);
    urgent_behind_write(1, 0);
    urgent_behind_write(1, 1);
    final_check();
  endtask

  // Acceptance cycle of a port's request, found by its source and tag
  function automatic longint accept_cycle_of(int port, logic [19:0] key);
    for (int id = sb.records.size() - 1; id >= 0; id--)
      if (sb.records[id].port == port && {sb.records[id].source, sb.records[id].tag} == key)
        return sb.records[id].accept_cycle;
    return -1;
  endfunction

  // An entry urgent by age behind younger urgent entries
  // A read opens row A of a bank. Once its RD has issued, port 0 sends O, a QoS-0
  // request to row B of the bank, and right behind it ten QoS-15 requests to ten
  // other rows of the bank, of O's kind or of the other one. The ten are urgent
  // from the start and O only once it has waited AGE_LIMIT cycles since its
  // acceptance. From then on none of the ten may take a column command to the bank
  // before O, and O must have its own within AGE_LIMIT + 200 cycles of its
  // acceptance. With both queues empty at the start, a read O takes read entry 0
  // and ten writes take write entries 0 to 9.
  task automatic aged_behind_urgent(int subchannel, bit write, bit urgent_write);
    string kind;
    string urgent_kind;
    int age_limit;
    int row;
    int early;
    logic [19:0] key;
    logic [31:0] reads_before;
    longint start;
    longint accepted;
    longint urgent_from;
    longint own_cycle;
    longint first_early;
    kind = write ? "write" : "read";
    urgent_kind = urgent_write ? "write" : "read";
    age_limit = int'(timing[subchannel].age_limit);
    row = write == urgent_write ? (write ? 3020 : 3000) : 3040;
    wait_quiet(100);
    bank_watch_start(subchannel, make_line(subchannel, 0, 5, 1, row, 0));

    reads_before = dram_reads[subchannel];
    send(0, 0, make_line(subchannel, 0, 5, 1, row, 0), 0);
    start = cycle;
    while (dram_reads[subchannel] == reads_before && cycle - start < 500)
      @(posedge clk);
    if (dram_reads[subchannel] == reads_before)
      fail($sformatf("subchannel %0d: no RD for the read of row %0d within 500 cycles", subchannel, row));

    key = next_key[0][19:0];
    send(0, write, make_line(subchannel, 0, 5, 1, row + 1, 1), 0);
    for (int index = 0; index < 10; index++)
      send(0, urgent_write, make_line(subchannel, 0, 5, 1, row + 2 + index, 2 + index), 15);
    wait_drained();
    bank_watch_on = 0;

    accepted = accept_cycle_of(0, key);
    urgent_from = accepted + age_limit;
    own_cycle = -1;
    foreach (bank_watch_rows[index])
      if (bank_watch_rows[index] == row + 1 && own_cycle < 0)
        own_cycle = bank_watch_cycles[index];
    early = 0;
    first_early = -1;
    foreach (bank_watch_rows[index])
      if (bank_watch_rows[index] >= row + 2 && bank_watch_cycles[index] >= urgent_from &&
          (own_cycle < 0 || bank_watch_cycles[index] < own_cycle)) begin
        if (first_early < 0)
          first_early = bank_watch_cycles[index];
        early++;
      end

    if (accepted < 0)
      fail($sformatf("subchannel %0d: the QoS-0 %s of row %0d was never accepted", subchannel, kind, row + 1));
    else if (early > 0)
      fail({$sformatf("subchannel %0d: QoS-0 %s of row %0d accepted at cycle %0d, urgent from cycle %0d: ", subchannel,
                      kind, row + 1, accepted, urgent_from),
            $sformatf("%0d younger QoS-15 %ss took a column command to its bank before its own, the first at cycle %0d",
                      early, urgent_kind, first_early)});
    if (accepted >= 0 && own_cycle < 0)
      fail($sformatf("subchannel %0d: QoS-0 %s of row %0d accepted at cycle %0d got no column command", subchannel,
                     kind, row + 1, accepted));
    else if (accepted >= 0 && own_cycle - accepted > age_limit + 200)
      fail($sformatf("subchannel %0d: QoS-0 %s of row %0d accepted at cycle %0d served at cycle %0d, past AGE_LIMIT %0d + 200",
                     subchannel, kind, row + 1, accepted, own_cycle, age_limit));
    else if (accepted >= 0)
      $display("QoS-0 %s behind ten younger urgent %ss, AGE_LIMIT %0d: served %0d cycles after acceptance", kind,
               urgent_kind, age_limit, own_cycle - accepted);
  endtask

  // An urgent read behind a write to its line, with younger urgent requests to its row
  // A read opens row 3100 of rank 0 BG 6 BA 0 of a subchannel, and port 0 keeps sending
  // QoS-15 requests of one kind to columns 8 to 31 of the row. Then port 0 sends W, a
  // QoS-4 write with every byte enabled to column 3, and right behind it U, a QoS-15
  // read of the same line, and the stream goes on to columns 32 to 55. U is urgent from
  // its arrival, and W turns urgent with it, so no request sent after U may take a
  // column command to the bank before U's RD. Commands picked before U arrived may
  // still appear within 6 cycles of its acceptance. With an AGE_LIMIT of 300, W would
  // go by age alone about 300 cycles after its acceptance.
  bit row_stream_on;
  int row_stream_first;

  task automatic row_stream(int subchannel, bit write);
    int column;
    column = 0;
    while (row_stream_on) begin
      if (mesh_pending[0].size() < 2) begin
        send(0, write, make_line(subchannel, 0, 6, 0, 3100, row_stream_first + column % 24), 15);
        column++;
      end
      @(posedge clk);
    end
  endtask

  task automatic urgent_behind_write(int subchannel, bit write);
    string kind;
    int younger;
    int age_limit;
    logic [19:0] key;
    logic [31:0] reads_before;
    longint start;
    longint accepted;
    longint urgent_cycle;
    longint first_younger;
    kind = write ? "writes" : "reads";
    age_limit = int'(timing[subchannel].age_limit);
    wait_quiet(100);
    bank_watch_start(subchannel, make_line(subchannel, 0, 6, 0, 3100, 0));

    reads_before = dram_reads[subchannel];
    send(0, 0, make_line(subchannel, 0, 6, 0, 3100, 0), 0);
    start = cycle;
    while (dram_reads[subchannel] == reads_before && cycle - start < 500)
      @(posedge clk);
    if (dram_reads[subchannel] == reads_before)
      fail($sformatf("subchannel %0d: no RD for the read that opens row 3100 within 500 cycles", subchannel));

    row_stream_first = 8;
    row_stream_on = 1;
    fork
      row_stream(subchannel, write);
    join_none
    wait_cycles(100);
    send(0, 1, make_line(subchannel, 0, 6, 0, 3100, 3), 4);
    key = next_key[0][19:0];
    send(0, 0, make_line(subchannel, 0, 6, 0, 3100, 3), 15);
    row_stream_first = 32;
    start = cycle;
    while (accept_cycle_of(0, key) < 0 && cycle - start < 1000)
      @(posedge clk);
    accepted = accept_cycle_of(0, key);
    urgent_cycle = -1;
    while (urgent_cycle < 0 && cycle - start < age_limit + 1000) begin
      @(posedge clk);
      urgent_cycle = bank_column_cycle(3100, 3, 0);
    end
    row_stream_on = 0;
    wait_drained();
    bank_watch_on = 0;

    younger = 0;
    first_younger = -1;
    foreach (bank_watch_columns[index])
      if (bank_watch_columns[index] >= 32 && accepted >= 0 && bank_watch_cycles[index] > accepted + 6 &&
          (urgent_cycle < 0 || bank_watch_cycles[index] < urgent_cycle)) begin
        if (first_younger < 0)
          first_younger = bank_watch_cycles[index];
        younger++;
      end
    if (accepted < 0)
      fail($sformatf("subchannel %0d: the QoS-15 read behind a QoS-4 write was never accepted", subchannel));
    else if (urgent_cycle < 0)
      fail($sformatf("subchannel %0d: QoS-15 read behind a QoS-4 write, accepted at cycle %0d, got no RD", subchannel,
                     accepted));
    else if (urgent_cycle - accepted > age_limit + 200)
      fail($sformatf("subchannel %0d: QoS-15 read behind a QoS-4 write, accepted at cycle %0d, served at cycle %0d, past AGE_LIMIT %0d + 200",
                     subchannel, accepted, urgent_cycle, age_limit));
    if (younger > 0)
      fail({$sformatf("subchannel %0d: QoS-15 read behind a QoS-4 write to its line, accepted at cycle %0d: ", subchannel,
                      accepted),
            $sformatf("%0d younger QoS-15 %s took a column command to its bank before its RD, the first at cycle %0d",
                      younger, kind, first_younger)});
    if (accepted >= 0 && urgent_cycle >= 0)
      $display("QoS-15 read behind a QoS-4 write, younger QoS-15 %s: RD %0d cycles after acceptance, %0d younger column commands before it",
               kind, urgent_cycle - accepted, younger);
  endtask

  // Refresh and refresh management, with random traffic on rank 0 and row-hit
  // streams
  bit rank_traffic_on;

  task automatic rank_traffic(int port);
    while (rank_traffic_on) begin
      while (mesh_pending[port].size() < 8)
        send(port, random_percent(50), make_line(random_range(0, 3), 0, random_range(0, 7), random_range(0, 3),
                                                  random_range(0, 7), random_range(0, 63)),
             random_range(0, 11), random_percent(80) ? '1 : random_strobe());
      @(posedge clk);
    end
  endtask

  // Row hits to one bank of rank 1 on subchannels 0 and 2, with T_CCD_L at 15 so
  // that they arrive faster than they are served. Its row then never closes by
  // itself, and the same-bank refresh of that bank must precharge it first.
  bit open_row_on;

  task automatic open_row_stream(int port);
    int column;
    int subchannel;
    column = 0;
    subchannel = 0;
    while (open_row_on) begin
      while (mesh_pending[port].size() < 8) begin
        send(port, 0, make_line(subchannel, 1, 2, subchannel + 1, 77, column), 0);
        subchannel = 2 - subchannel;
        column = subchannel == 0 ? (column + 1) % 64 : column;
      end
      @(posedge clk);
    end
  endtask

  // Every request answered and the subchannels quiet for a while
  task automatic wait_answered(int quiet_cycles = 20, int limit = 5000);
    longint start;
    start = cycle;
    while (mesh_pending[0].size() > 0 || mesh_pending[1].size() > 0 || sb.pending_count() > 0 ||
           cycle - last_access_cycle[0] < quiet_cycles || cycle - last_access_cycle[1] < quiet_cycles ||
           cycle - last_access_cycle[2] < quiet_cycles || cycle - last_access_cycle[3] < quiet_cycles) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("requests not answered after %0d cycles", limit));
        sb.report_unpaired();
        break;
      end
    end
  endtask

  // Refresh management one bank at a time: five row misses to each bank of a set
  // that holds one bank for each rank and bank index, so no RFMsb for another
  // bank helps it. Refresh is off, so only RFMsb can keep the count below RAAMMT.
  task automatic activation_sweep();
    write_control(32'h0);
    wait_quiet(400);
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RAAIMT, 3);
      write_parameter(subchannel, SUB_RAAMMT, 4);
      write_parameter(subchannel, SUB_T_RAS, 20);
      write_parameter(subchannel, SUB_T_RFCSB, 40);
    end
    for (int group = 0; group < 8; group++) begin
      longint managements [4];
      for (int subchannel = 0; subchannel < 4; subchannel++)
        managements[subchannel] = dram_refresh_managements[subchannel];
      for (int repeat_index = 0; repeat_index < 5; repeat_index++)
        for (int set_index = 0; set_index < 8; set_index++)
          for (int subchannel = 0; subchannel < 4; subchannel++)
            send(set_index % 2, 0, make_line(subchannel, set_index / 4, group, set_index % 4, 600 + repeat_index,
                                             random_range(0, 63)), 0);
      wait_answered();
      for (int subchannel = 0; subchannel < 4; subchannel++)
        if (dram_refresh_managements[subchannel] - managements[subchannel] < 8)
          fail($sformatf("subchannel %0d: %0d RFMsb for 40 ACTs to 8 banks of BG %0d with RAAIMT 3", subchannel,
                         dram_refresh_managements[subchannel] - managements[subchannel], group));
    end
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_T_RAS, 34);
      write_parameter(subchannel, SUB_T_RFCSB, 137);
    end
  endtask

  // Refresh management of a row that hits hold open, in every bank group and bank of
  // both ranks. With RAAIMT 1 every ACT asks for an RFMsb of its bank index, and
  // T_CCD_L 15 keeps the second hit queued while the row may close, so the scheduler
  // has to precharge that bank itself. Refresh is off, so only RFMsb brings the
  // counts down, and each ACT must be answered by one.
  task automatic open_row_management_sweep();
    longint activates_before [4];
    longint managements_before [4];
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RAAIMT, 1);
      write_parameter(subchannel, SUB_RAAMMT, 2);
      write_parameter(subchannel, SUB_T_RAS, 20);
      write_parameter(subchannel, SUB_T_CCD_L, 15);
      write_parameter(subchannel, SUB_T_RFCSB, 40);
    end
    wait_quiet(200);
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      activates_before[subchannel] = dram_activates[subchannel];
      managements_before[subchannel] = dram_refresh_managements[subchannel];
    end
    for (int group = 0; group < 8; group++)
      for (int bank = 0; bank < 4; bank++) begin
        for (int rank = 0; rank < 2; rank++)
          for (int subchannel = 0; subchannel < 4; subchannel++)
            for (int column = 0; column < 2; column++)
              send(rank, 0, make_line(subchannel, rank, group, bank, 640 + 4 * group + bank, column), 0);
        wait_answered();
      end
    wait_quiet(200);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      if (dram_refresh_managements[subchannel] - managements_before[subchannel] <
          dram_activates[subchannel] - activates_before[subchannel])
        fail($sformatf("subchannel %0d: %0d RFMsb for %0d ACTs with RAAIMT 1", subchannel,
                       dram_refresh_managements[subchannel] - managements_before[subchannel],
                       dram_activates[subchannel] - activates_before[subchannel]));
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RAAMMT, 96);
      write_parameter(subchannel, SUB_RAAIMT, 32);
      write_parameter(subchannel, SUB_T_RAS, 34);
      write_parameter(subchannel, SUB_T_CCD_L, 6);
      write_parameter(subchannel, SUB_T_RFCSB, 137);
    end
  endtask

  // On idle ranks whose debt has settled, each due event gives one REFab, so two
  // REFabs to a rank exactly T_REFI apart mark its due phase. The eight phases
  // must lie T_REFI/8 apart, in some order.
  function automatic void check_refresh_stagger();
    longint phases [$];
    longint gap;
    longint interval;
    string  listing;
    interval = longint'(refresh_interval);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      for (int rank = 0; rank < 2; rank++)
        if (paced_refab_cycle[subchannel][rank] < 0 || cycle - paced_refab_cycle[subchannel][rank] > 2 * interval)
          fail($sformatf("subchannel %0d rank %0d: no two REFabs T_REFI apart at the end of the idle time",
                         subchannel, rank));
        else
          phases.push_back(paced_refab_cycle[subchannel][rank] % interval);
    phases.sort();
    listing = "";
    foreach (phases[index])
      listing = {listing, $sformatf(" %0d", phases[index])};
    $display("REFab phases modulo T_REFI %0d:%s", interval, listing);
    foreach (phases[index]) begin
      gap = index + 1 < phases.size() ? phases[index + 1] - phases[index] : phases[0] + interval - phases[index];
      if (gap < interval / 8 - 8)
        fail($sformatf("REFab phases%s modulo T_REFI %0d: two ranks only %0d cycles apart, T_REFI/8 is %0d",
                       listing, interval, gap, interval / 8));
    end
  endfunction

  // Row hits from both ports in every cycle to one row of subchannel 3 rank 0 BG 0
  // BA 0, 70% reads, with REFRESH_INTERVAL 1024. The column commands keep that bank
  // busy, and both ranks of the subchannel must still be refreshed within the debt
  // limit, which the DRAM models check.
  localparam int HIT_FLOOD_CYCLES = 11000;
  localparam int HIT_FLOOD_ROW = 90;

  bit hit_flood_on;

  task automatic hit_flood(int port);
    while (hit_flood_on) begin
      while (mesh_pending[port].size() < 2)
        send(port, random_percent(30), make_line(3, 0, 0, 0, HIT_FLOOD_ROW, random_range(0, 63)),
             random_range(0, 11));
      @(posedge clk);
    end
  endtask

  // The PHY initialises the DRAM again during the reset at the end, so the rest of the
  // run starts a new refresh account at its own interval.
  task automatic hit_flood_round();
    write_refresh_interval(1024);
    wait_ready();
    hit_flood_on = 1;
    fork
      hit_flood(0);
      hit_flood(1);
    join_none
    wait_cycles(HIT_FLOOD_CYCLES);
    hit_flood_on = 0;
    wait_drained();
    $display("row-hit flood: subchannel 3 rank 0 %0d REFab %0d REFsb, rank 1 %0d REFab %0d REFsb",
             dram_all_bank_refreshes[3][0], dram_same_bank_refreshes[3][0], dram_all_bank_refreshes[3][1],
             dram_same_bank_refreshes[3][1]);

    for (int subchannel = 0; subchannel < 4; subchannel++)
      hold_init_after_reset(subchannel, 20);
    assert_clk_reset(32);
  endtask

  // Command log of one subchannel
  task automatic command_log_start(int subchannel);
    logged_commands.delete();
    logged_cycles.delete();
    command_log_subchannel = subchannel;
    command_log_on = 1;
  endtask

  // First logged command of a kind to one bank after a cycle, waited for up to limit cycles from then
  task automatic wait_logged(command_kind_t kind, int rank, int bank_group, int bank, longint after, int limit,
                             output longint at);
    at = -1;
    while (at < 0 && cycle - after < limit) begin
      @(posedge clk);
      at = first_logged(kind, rank, bank_group, bank, after);
    end
  endtask

  // Logged DFI commands of a kind to one bank after a cycle; a bank group of -1 matches any
  function automatic longint first_logged(command_kind_t kind, int rank, int bank_group, int bank, longint after);
    foreach (logged_commands[index])
      if (logged_cycles[index] > after && logged_commands[index].kind == kind &&
          logged_commands[index].rank == 1'(rank) && logged_commands[index].bank == 2'(bank) &&
          (bank_group < 0 || logged_commands[index].bank_group == 3'(bank_group)))
        return logged_cycles[index];
    return -1;
  endfunction

  function automatic longint first_close_logged(int rank, int bank_group, int bank, longint after);
    foreach (logged_commands[index]) begin
      command_t command;
      command = logged_commands[index];
      if (logged_cycles[index] <= after || command.rank != 1'(rank))
        continue;
      if (command.kind == CMD_PREAB)
        return logged_cycles[index];
      if (command.bank_group == 3'(bank_group) && command.bank == 2'(bank) &&
          (command.kind == CMD_PREPB || (is_column(command.kind) && command.auto_precharge)))
        return logged_cycles[index];
    end
    return -1;
  endfunction

  // A row hit that arrives while an RFMsb of its bank is pressing, in each entry of its queue
  // on subchannel 0 in turn. With RAAIMT 1 the ACT of an opener to rank 0 BG 5 BA 2 asks for an
  // RFMsb of BA 2, which presses a few cycles after the pick. The opener is of the other kind,
  // so it takes no entry of the queue under test. From 12 cycles after the ACT shows on the DFI
  // port, which leaves a margin of about ten cycles over that pipeline, the round for entry k
  // sends k fillers and then the row hit, which may take its column command only after the
  // RFMsb. A request takes the lowest free entry, so the fillers hold entries 0 to k - 1 and the
  // row hit takes entry k. T_RCD 63 keeps the fillers queued until the row hit has its entry,
  // and T_RAS 127 keeps the row open for about 60 cycles after the row hit could take its column
  // command.
  localparam int LATE_GROUP = 5;
  localparam int LATE_BANK = 2;
  localparam int LATE_ROW = 730;
  localparam int LATE_SEND_AFTER_ACT = 12;

  // Fillers go to one row of rank 1, since an older row hit on the bank of the row hit would bar
  // it, and fillers spread over banks would wait long for refresh management of their own at
  // RAAIMT 1. A rank may hold at most 12 entries of a queue, so the last three go to BA 2 of
  // another bank group of rank 0. The pressing RFMsb holds off their ACT, so no second bank
  // index of rank 0 becomes due for refresh management during the round.
  function automatic logic [31:0] late_filler(int index);
    if (index < 12)
      return make_line(0, 1, 0, 0, LATE_ROW, index);
    return make_line(0, 0, 1, LATE_BANK, LATE_ROW, index);
  endfunction

  task automatic late_row_hit_round(bit write, int entry);
    command_kind_t column_kind;
    string kind;
    string round;
    logic [31:0] opener_line;
    logic [31:0] late_line;
    logic [31:0] columns_before;
    logic [31:0] status;
    longint count_before;
    longint start;
    longint sent;
    longint activated;
    longint accepted;
    longint management;
    longint closed;
    longint served;
    column_kind = write ? CMD_WR : CMD_RD;
    kind = write ? "write" : "read";
    round = $sformatf("late %s row hit in %s entry %0d", kind, kind, entry);
    wait_quiet(200);
    command_log_start(0);

    apb_read(sub_address(0, SUB_STATUS), status);
    if ((write ? status[13:8] : status[5:0]) != 0)
      fail($sformatf("%s: %0d %s entries of subchannel 0 taken at the start", round,
                     write ? status[13:8] : status[5:0], kind));

    // Opener of the other kind
    opener_line = make_line(0, 0, LATE_GROUP, LATE_BANK, LATE_ROW, 1);
    late_line = make_line(0, 0, LATE_GROUP, LATE_BANK, LATE_ROW, 0);
    sent = cycle;
    send(0, !write, opener_line, 0);
    wait_logged(CMD_ACT, 0, LATE_GROUP, LATE_BANK, sent, 1000, activated);
    if (activated < 0)
      fail($sformatf("%s: no ACT for the opener within 1000 cycles", round));

    // Fillers, then the row hit once the RFMsb presses
    wait (cycle >= activated + LATE_SEND_AFTER_ACT);
    columns_before = write ? dram_writes[0] : dram_reads[0];
    count_before = accepted_count[0];
    for (int index = 0; index < entry; index++)
      send(0, write, late_filler(index), 0);
    send(0, write, late_line, 0);
    start = cycle;
    while (accepted_count[0] < count_before + entry + 1 && cycle - start < 1000)
      @(posedge clk);
    if (accepted_count[0] < count_before + entry + 1)
      fail($sformatf("%s: port 0 accepted %0d of %0d requests in 1000 cycles", round,
                     accepted_count[0] - count_before, entry + 1));
    accepted = last_accept_cycle[0];

    // A request reaches its queue well within the 8 cycles that it may take to its ACT, and a
    // column command shows on the DFI port a few cycles after its entry is freed, so no filler
    // may issue within 12 cycles of the row hit's acceptance.
    wait (cycle >= accepted + 12);
    if ((write ? dram_writes[0] : dram_reads[0]) != columns_before)
      fail($sformatf("%s: a filler issued by cycle %0d, too early for the row hit to take that entry", round, cycle));

    // Column command of the row hit
    served = -1;
    start = cycle;
    while (served < 0 && cycle - start < 2000) begin
      @(posedge clk);
      served = first_logged(column_kind, 0, LATE_GROUP, LATE_BANK, accepted);
    end
    wait_drained();
    command_log_on = 0;
    management = first_logged(CMD_RFMSB, 0, -1, LATE_BANK, activated);
    closed = first_close_logged(0, LATE_GROUP, LATE_BANK, activated);
    if (accepted < activated + LATE_SEND_AFTER_ACT)
      fail($sformatf("%s: accepted at cycle %0d, less than %0d cycles after the ACT at cycle %0d", round,
                     accepted, LATE_SEND_AFTER_ACT, activated));
    if (closed >= 0 && closed <= accepted)
      fail($sformatf("%s: the row opened at cycle %0d closed at cycle %0d, before the row hit came at cycle %0d",
                     round, activated, closed, accepted));
    if (served < 0)
      fail($sformatf("%s: no %s within 2000 cycles", round, write ? "WR" : "RD"));
    else if (management < 0 || management > served)
      fail($sformatf("subchannel 0: %s at cycle %0d to the open row of rank 0 BG %0d BA %0d from %s entry %0d, accepted at cycle %0d, before the RFMsb of BA %0d (%0s) that the ACT at cycle %0d made pressing",
                     write ? "WR" : "RD", served, LATE_GROUP, LATE_BANK, kind, entry, accepted, LATE_BANK,
                     management < 0 ? "none" : $sformatf("cycle %0d", management), activated));
  endtask

  task automatic late_row_hit_sweep();
    longint start;
    start = cycle;
    write_parameter(0, SUB_RAAIMT, 1);
    write_parameter(0, SUB_RAAMMT, 2);
    write_parameter(0, SUB_T_RAS, 127);
    write_parameter(0, SUB_T_RCD, 63);

    for (int entry = 0; entry < 16; entry++)
      late_row_hit_round(1, entry);
    for (int entry = 0; entry < 16; entry++)
      late_row_hit_round(0, entry);

    write_parameter(0, SUB_T_RCD, 17);
    write_parameter(0, SUB_T_RAS, 34);
    write_parameter(0, SUB_RAAMMT, 96);
    write_parameter(0, SUB_RAAIMT, 32);
    $display("late row hits: 16 write and 16 read entries in %0d cycles", cycle - start);
  endtask

  // Refresh pace at T_REFI 200, whose eighth is odd, unlike that of the intervals above. The PHY
  // initialises the DRAM during this reset and holds init_complete low until the registers are
  // written, so the refresh account and the due schedule start at T_REFI 200 and T_RFC 60. Once
  // its refreshes are pulled in, an idle rank gets one REFab for each due event, so 16 intervals
  // must bring each rank 16 REFabs, give or take the one that may be under way at either end.
  localparam int PACE_INTERVAL = 200;
  localparam int PACE_T_RFC = 60;
  localparam int PACE_INTERVALS = 16;

  task automatic refresh_pace_round();
    logic [31:0] all_bank_before [4][2];
    longint count;
    string listing;
    wait_drained();
    for (int subchannel = 0; subchannel < 4; subchannel++)
      hold_init_after_reset(subchannel, 800);
    assert_clk_reset(32);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      write_parameter(subchannel, SUB_T_RFC, PACE_T_RFC);
    write_refresh_interval(PACE_INTERVAL);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      if (dfi_init_complete[subchannel] !== 1'b0)
        fail($sformatf("refresh pace: init_complete of subchannel %0d rose before T_RFC and T_REFI were written",
                       subchannel));
    wait_ready();

    wait_cycles(2 * PACE_INTERVAL);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      for (int rank = 0; rank < 2; rank++)
        all_bank_before[subchannel][rank] = dram_all_bank_refreshes[subchannel][rank];
    wait_cycles(PACE_INTERVALS * PACE_INTERVAL);
    listing = "";
    for (int subchannel = 0; subchannel < 4; subchannel++)
      for (int rank = 0; rank < 2; rank++) begin
        count = longint'(dram_all_bank_refreshes[subchannel][rank] - all_bank_before[subchannel][rank]);
        listing = {listing, $sformatf(" %0d", count)};
        if (count < PACE_INTERVALS - 1 || count > PACE_INTERVALS + 1)
          fail($sformatf("subchannel %0d rank %0d: %0d REFab in %0d idle intervals at T_REFI %0d",
                         subchannel, rank, count, PACE_INTERVALS, PACE_INTERVAL));
      end
    $display("refresh pace: REFab per rank in %0d intervals at T_REFI %0d:%s", PACE_INTERVALS, PACE_INTERVAL, listing);
  endtask

  // The PHY pauses every subchannel for 32 cycles, keeping the DRAM's state
  task automatic phy_pause();
    @(posedge clk);
    #0.3;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      dfi_init_complete[subchannel] = 0;
    wait_cycles(32);
    #0.3;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      dfi_init_complete[subchannel] = 1;
  endtask

  task automatic test_refresh();
    logic [31:0] all_bank_before [4];
    watchdog_cycles = 90000;
    power_up();
    hit_flood_round();
    write_refresh_interval(512);
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      write_parameter(subchannel, SUB_RAAIMT, 4);
      write_parameter(subchannel, SUB_RAAMMT, 12);
    end
    wait_ready();

    rank_traffic_on = 1;
    open_row_on = 1;
    write_parameter(0, SUB_T_CCD_L, 15);
    write_parameter(2, SUB_T_CCD_L, 15);
    fork
      rank_traffic(0);
      open_row_stream(1);
    join_none
    wait_cycles(2100);
    phy_pause();
    wait_cycles(2068);
    rank_traffic_on = 0;
    open_row_on = 0;
    wait_drained();
    write_parameter(0, SUB_T_CCD_L, 6);
    write_parameter(2, SUB_T_CCD_L, 6);

    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      $display("subchannel %0d: rank 0 %0d REFab %0d REFsb, rank 1 %0d REFab %0d REFsb, %0d RFMsb", subchannel,
               dram_all_bank_refreshes[subchannel][0], dram_same_bank_refreshes[subchannel][0],
               dram_all_bank_refreshes[subchannel][1], dram_same_bank_refreshes[subchannel][1],
               dram_refresh_managements[subchannel]);
      if (dram_same_bank_refreshes[subchannel][0] == 0)
        fail($sformatf("subchannel %0d: no REFsb to rank 0, which had traffic", subchannel));
      if (subchannel % 2 == 0 && dram_same_bank_refreshes[subchannel][1] == 0)
        fail($sformatf("subchannel %0d: no REFsb to rank 1, which had traffic", subchannel));
      if (subchannel % 2 == 1 && dram_same_bank_refreshes[subchannel][1] != 0)
        fail($sformatf("subchannel %0d: REFsb to rank 1, which had no traffic", subchannel));
      if (subchannel % 2 == 1 && dram_all_bank_refreshes[subchannel][1] == 0)
        fail($sformatf("subchannel %0d: no REFab to idle rank 1", subchannel));
      if (dram_refresh_managements[subchannel] == 0)
        fail($sformatf("subchannel %0d: no RFMsb with RAAIMT 4", subchannel));
      all_bank_before[subchannel] = dram_all_bank_refreshes[subchannel][0];
    end

    // Rank 0 idle too: it must now get REFab. A rank may come out of traffic owing the most
    // debt, 16 quarters, which it pays off one REFab per T_RFC while due events keep coming, and
    // only then do its REFabs fall T_REFI apart: 4 * 310 / (1 - 310 / 512) cycles, about 3,150,
    // and two intervals more.
    wait_cycles(5000);
    for (int subchannel = 0; subchannel < 4; subchannel++)
      if (dram_all_bank_refreshes[subchannel][0] == all_bank_before[subchannel])
        fail($sformatf("subchannel %0d: no REFab to rank 0 once it was idle", subchannel));
    check_refresh_stagger();

    activation_sweep();
    open_row_management_sweep();
    late_row_hit_sweep();
    refresh_pace_round();
    final_check();
  endtask

  // Registers
  task automatic check_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic expect_error, input string what);
    logic [31:0] read_data;
    logic error;
    bit aborted;
    apb_access(write, address, data, read_data, error, aborted);
    if (error !== expect_error)
      fail($sformatf("%s: %s of %h ended with pslverr %b", what, write ? "write" : "read", address, error));
    if (!write && expect_error && read_data !== 0)
      fail($sformatf("%s: read of %h with pslverr gave %h, not 0", what, address, read_data));
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      apb_read(sub_address(subchannel, SUB_READS), value);
      if (value !== dram_reads[subchannel])
        fail($sformatf("%s: subchannel %0d READS %0d, the DRAM saw %0d", when, subchannel, value, dram_reads[subchannel]));
      apb_read(sub_address(subchannel, SUB_WRITES), value);
      if (value !== dram_writes[subchannel])
        fail($sformatf("%s: subchannel %0d WRITES %0d, the DRAM saw %0d", when, subchannel, value,
                       dram_writes[subchannel]));
      apb_read(sub_address(subchannel, SUB_ACTIVATES), value);
      if (value !== dram_activates[subchannel])
        fail($sformatf("%s: subchannel %0d ACTIVATES %0d, the DRAM saw %0d", when, subchannel, value,
                       dram_activates[subchannel]));
      apb_read(sub_address(subchannel, SUB_REFRESHES), value);
      if (value !== dram_refreshes[subchannel])
        fail($sformatf("%s: subchannel %0d REFRESHES %0d, the DRAM saw %0d", when, subchannel, value,
                       dram_refreshes[subchannel]));
    end
  endtask

  task automatic test_registers();
    register_info_t info;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] patterns [3];
    logic [11:0] unmapped [9];
    int reads_sent;
    int writes_sent;
    string reset_misses [$];
    watchdog_cycles = 80000;
    power_up();
    wait_ready();

    // Top reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_ID | 12'h003, ID_VALUE, "ID with paddr[1:0] set");
    apb_expect(REG_CONTROL, 32'h2, "CONTROL reset value");
    apb_expect(REG_STATUS, 32'h1, "STATUS after start-up");
    apb_expect(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL reset value");
    apb_expect(REG_REFRESH_INTERVAL, RESET_T_REFI, "REFRESH_INTERVAL reset value");
    apb_expect(REG_READS_ACCEPTED, 32'h0, "READS_ACCEPTED reset value");
    apb_expect(REG_WRITES_ACCEPTED, 32'h0, "WRITES_ACCEPTED reset value");

    // Refresh off, so that odd parameter values meet no command
    write_control(32'h0);
    apb_expect(REG_CONTROL, 32'h0, "CONTROL with refresh off");
    wait_quiet(400);

    // Subchannel reset values on idle subchannels. A wrong one is reported at the
    // end of the run, so that the checks after it still run.
    for (int subchannel = 0; subchannel < 4; subchannel++)
      for (int index = 0; index < SUB_REGISTER_COUNT - 1; index++) begin
        info = sub_register(index);
        if (info.name == "REFRESHES")
          continue;
        apb_read(sub_address(subchannel, info.offset), value);
        if (value !== info.reset)
          reset_misses.push_back($sformatf("subchannel %0d %s reset value: read %0d, expected %0d", subchannel,
                                           info.name, value, info.reset));
      end
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      apb_read(sub_address(subchannel, SUB_STATUS), value);
      if (value[5:0] !== 0 || value[13:8] !== 0 || value[16] !== 1'b1 || value[17] !== 1'b1)
        fail($sformatf("subchannel %0d STATUS %h on an idle subchannel", subchannel, value));
    end
    check_counters("after start-up");

    // Every RW field of subchannels 0 and 2 with all ones, two patterns on subchannel 0, then the reset value
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hAAAA_AAAA;
    patterns[2] = 32'h5555_5555;
    for (int subchannel = 0; subchannel < 4; subchannel += 2)
      for (int index = 0; index < 24; index++) begin
        info = sub_register(index);
        mask = (32'h1 << info.width) - 1;
        for (int pattern = 0; pattern < (subchannel == 0 ? 3 : 1); pattern++) begin
          // Refresh timing stays at or above its reset value in case a refresh is still in flight
          if ((info.name == "T_RP" || info.name == "T_RFC" || info.name == "T_RFCSB") &&
              (patterns[pattern] & mask) < info.reset)
            continue;
          apb_write(sub_address(subchannel, info.offset), patterns[pattern]);
          apb_expect(sub_address(subchannel, info.offset), patterns[pattern] & mask,
                     $sformatf("subchannel %0d %s read-back", subchannel, info.name));
        end
        apb_write(sub_address(subchannel, info.offset), info.reset);
        if (subchannel == 0)
          apb_expect(sub_address(subchannel, info.offset), info.reset,
                     $sformatf("subchannel %0d %s restored", subchannel, info.name));
      end
    for (int pattern = 0; pattern < 3; pattern++) begin
      apb_write(REG_REFRESH_INTERVAL, patterns[pattern]);
      apb_expect(REG_REFRESH_INTERVAL, patterns[pattern] & 32'hFFFF, "REFRESH_INTERVAL read-back");
    end
    apb_write(REG_REFRESH_INTERVAL, RESET_T_REFI);
    apb_write(REG_CONTROL, 32'hFFFF_FFFE);
    apb_expect(REG_CONTROL, 32'h2, "CONTROL read-back");
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0, "CONTROL read-back");

    // Unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'h9F0, 12'hFFC};
    foreach (unmapped[index]) begin
      check_access(0, unmapped[index], 0, 1'b1, "unmapped address");
      check_access(1, unmapped[index], 32'hFFFF_FFFF, 1'b1, "unmapped address");
    end
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      check_access(0, sub_address(subchannel, 'h74), 0, 1'b0, "subchannel reserved offset");
      check_access(1, sub_address(subchannel, 'h80), 32'hFFFF_FFFF, 1'b0, "subchannel reserved offset");
      apb_expect(sub_address(subchannel, 'h80), 0, "subchannel reserved offset after a write");
      apb_expect(sub_address(subchannel, 'hFC), 0, "subchannel reserved offset");
    end
    apb_expect(REG_ID, ID_VALUE, "ID after unmapped writes");
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after unmapped writes");

    // Counters after a little traffic
    reads_sent = 0;
    writes_sent = 0;
    for (int index = 0; index < 70; index++) begin
      bit write;
      write = random_percent(45);
      send(index % 2, write, random32() & 32'h00FF_FFFF, 0, '1, cycle + index);
      if (write)
        writes_sent++;
      else
        reads_sent++;
    end
    wait_drained();
    wait_quiet(50);
    apb_expect(REG_READS_ACCEPTED, reads_sent, "READS_ACCEPTED");
    apb_expect(REG_WRITES_ACCEPTED, writes_sent, "WRITES_ACCEPTED");
    check_counters("after traffic");

    // Every read and write latency, with a write and then a read of one line. The
    // turnaround times are set for the longest latencies.
    write_parameter(0, SUB_T_WTR_S, 40);
    write_parameter(0, SUB_T_WTR_L, 40);
    write_parameter(0, SUB_T_WRPRE, 70);
    write_parameter(0, SUB_T_RTW, 31);
    for (int latency = 4; latency < 32; latency++) begin
      logic [31:0] line;
      write_parameter(0, SUB_RL, latency);
      write_parameter(0, SUB_WL, 35 - latency);
      line = make_line(0, latency % 2, latency % 8, latency % 4, 1200 + latency, latency);
      send(latency % 2, 1, line, 0, random_strobe(), cycle + 2);
      send(latency % 2, 0, line, 0, '1, cycle + 14);
      wait_answered(40);
    end
    write_parameter(0, SUB_RL, 15);
    write_parameter(0, SUB_WL, 14);
    write_parameter(0, SUB_T_WTR_S, 22);
    write_parameter(0, SUB_T_WTR_L, 29);
    write_parameter(0, SUB_T_WRPRE, 51);
    write_parameter(0, SUB_T_RTW, 4);

    // Accesses while clk is held in reset
    fork
      begin
        @(posedge clk);
        #0.3;
        rst_n = 0;
      end
    join
    wait_cycles(40);
    check_access(0, REG_ID, 0, 1'b1, "read while clk is in reset");
    check_access(1, REG_REFRESH_INTERVAL, 32'h1234, 1'b1, "write while clk is in reset");
    check_access(0, sub_address(2, SUB_T_RCD), 0, 1'b1, "subchannel read while clk is in reset");
    check_access(1, sub_address(3, SUB_AGE_LIMIT), 32'h123, 1'b1, "subchannel write while clk is in reset");
    @(posedge clk);
    #0.3;
    rst_n = 1;
    wait_ready();
    apb_expect(REG_REFRESH_INTERVAL, RESET_T_REFI, "REFRESH_INTERVAL after a write during reset");
    apb_expect(sub_address(3, SUB_AGE_LIMIT), 1024, "AGE_LIMIT after a write during reset");
    apb_expect(REG_CONTROL, 32'h2, "CONTROL after reset");
    apb_expect(REG_READS_ACCEPTED, 0, "READS_ACCEPTED after reset");
    final_check();
    foreach (reset_misses[index])
      fail(reset_misses[index]);
  endtask

  // A PHY that initialises the DRAM again during the next reset of clk: init_complete
  // goes to 0 once the DFI is idle and back to 1 some cycles after the release, and
  // the ports must stay closed until then
  task automatic hold_init_after_reset(int subchannel, int cycles);
    fork
      begin
        wait (rst_n === 1'b0);
        repeat (3) @(posedge clk);
        #0.3;
        dfi_init_complete[subchannel] = 0;
        wait (rst_n === 1'b1);
        repeat (cycles) @(posedge clk);
        #0.3;
        dfi_init_complete[subchannel] = 1;
      end
    join_none
  endtask

  // One clk reset in mid-traffic, an APB access in the first pclk cycle after it
  task automatic clk_reset_in_traffic(int edges, real offset_ns);
    logic [31:0] data;
    logic error;
    bit aborted;
    longint count_before;
    assert_clk_reset(edges, offset_ns);
    apb_access(0, REG_ID, 0, data, error, aborted);
    if (error === 1'b0 && data !== ID_VALUE)
      fail($sformatf("first APB read after rst_n gave %h without pslverr", data));
    else if (error === 1'b1 && data !== 0)
      fail($sformatf("first APB read after rst_n ended with pslverr and data %h", data));
    apb_expect(REG_ID, ID_VALUE, "second APB read after rst_n");
    count_before = accepted_count[0] + accepted_count[1];
    while (accepted_count[0] + accepted_count[1] == count_before && cycle - release_edge < 3000)
      @(posedge clk);
    if (accepted_count[0] + accepted_count[1] == count_before)
      fail("mesh ports did not open after rst_n");
    apb_expect(REG_STATUS, 32'h1, "STATUS once the ports took requests again");
  endtask

  // Resets of clk just after a command on the pins. Requests go to bank 0 of bank group 0
  // on both ranks of every subchannel, so no rank is idle and each refreshes with runs of
  // REFsb a few cycles apart. A reset can then cut off commands that a subchannel has
  // already picked, and the DRAM models must find the refresh state still equal to theirs.
  bit bank_zero_on;

  task automatic bank_zero_traffic(int port);
    while (bank_zero_on) begin
      if (mesh_pending[port].size() == 0 && random_percent(30))
        send(port, random_percent(40), make_line(random_range(0, 3), random_range(0, 1), 0, 0, random_range(0, 3),
                                                  random_range(0, 63)),
             random_range(0, 11), random_percent(80) ? '1 : random_strobe());
      @(posedge clk);
    end
  endtask

  // rst_n for 33 cycles, asserted offset cycles after a command of this kind is on a DFI port
  task automatic reset_after_command(command_kind_t kind, int offset);
    command_t command;
    bit seen;
    longint start;
    start = cycle;
    seen = 0;
    while (!seen && cycle - start < 20000) begin
      @(posedge clk);
      #0.3;
      for (int subchannel = 0; subchannel < 4; subchannel++) begin
        command = decode_command(dfi_address[subchannel], dfi_cs_n[subchannel]);
        if (command.kind == kind)
          seen = 1;
      end
    end
    if (!seen) begin
      fail($sformatf("no %s on a DFI port within 20000 cycles", command_name(kind)));
      return;
    end
    $display("rst_n asserted %0d cycles after %s at cycle %0d", offset, command_name(kind), cycle);
    repeat (offset) @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (33) @(posedge clk);
    #0.3;
    rst_n = 1;
  endtask

  // Four row misses to one rank of each subchannel, one to each bank index and to bank
  // groups 0 to 3, so that their ACTs can follow each other T_RRD_S apart
  task automatic activate_burst(int rank);
    int row;
    for (int bank = 0; bank < 4; bank++)
      for (int subchannel = 0; subchannel < 4; subchannel++) begin
        row = random_range(100, 1000);
        send(subchannel % 2, 0, make_line(subchannel, rank, bank, bank, row, random_range(0, 63)), 0);
      end
  endtask

  // RAAIMT 1 on every subchannel, so that an activation counted but not issued brings an
  // RFMsb to a bank index whose count is 0 in the DRAM
  task automatic lowest_intermediate_threshold();
    for (int subchannel = 0; subchannel < 4; subchannel++)
      write_parameter(subchannel, SUB_RAAIMT, 1);
  endtask

  task automatic refresh_state_resets();
    bank_zero_on = 1;
    fork
      bank_zero_traffic(0);
      bank_zero_traffic(1);
    join_none

    // After a REFsb
    for (int index = 0; index < 6; index++) begin
      reset_after_command(CMD_REFSB, index % 3);
      wait_ready();
    end
    bank_zero_on = 0;
    wait_drained();

    // After the first ACT of a burst
    for (int index = 0; index < 6; index++) begin
      lowest_intermediate_threshold();
      wait_quiet(100);
      activate_burst(index % 2);
      reset_after_command(CMD_ACT, index % 3);
      wait_ready();
    end
    lowest_intermediate_threshold();
    wait_quiet(100);
  endtask

  task automatic test_reset_each();
    logic [31:0] data;
    logic [31:0] old_value;
    logic error;
    bit aborted;
    longint count_before;
    watchdog_cycles = 80000;
    power_up();
    wait_ready();
    rsp_ready_percent[0] = 90;
    rsp_ready_percent[1] = 90;
    start_traffic();
    wait_cycles(500);

    // rst_n alone, with the PHY of subchannel 1 still initialising after it
    hold_init_after_reset(1, 500);
    clk_reset_in_traffic(40, 0.3);
    wait_cycles(400);

    // presetn alone, in the middle of a write
    old_value = 1024;
    count_before = responses_seen[0] + responses_seen[1];
    fork
      apb_access(1, sub_address(0, SUB_AGE_LIMIT), 32'h2AB, data, error, aborted);
      begin
        wait (apb_penable === 1'b1);
        repeat (2) @(posedge pclk);
        #1.0;
        presetn = 0;
        repeat (6) @(posedge pclk);
        #1.0;
        presetn = 1;
      end
    join
    apb_access(0, sub_address(0, SUB_AGE_LIMIT), 0, data, error, aborted);
    if (error !== 1'b0)
      fail("first APB read after presetn ended with pslverr");
    if (data !== old_value && data !== 32'h2AB)
      fail($sformatf("write cut by presetn left AGE_LIMIT at %h, neither the old nor the new value", data));
    if (responses_seen[0] + responses_seen[1] == count_before)
      fail("no mesh response while presetn was asserted");
    apb_expect(REG_ID, ID_VALUE, "APB read after presetn");
    wait_cycles(400);

    // Both, overlapping, and the PHY of subchannel 3 initialising after them
    hold_init_after_reset(3, 500);
    fork
      assert_clk_reset(40, 0.3);
      begin
        wait_cycles(10);
        assert_pclk_reset(5);
      end
    join
    apb_access(0, REG_ID, 0, data, error, aborted);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("first APB read after both resets: pslverr %b, data %h", error, data));
    wait_ready();
    wait_cycles(400);

    stop_traffic();
    wait_drained();
    refresh_state_resets();
    final_check();
  endtask

  // Reset sweeps across one APB access
  task automatic sweep_clk_reset(int offset, bit write);
    logic [31:0] data;
    logic error;
    bit aborted;
    longint asserted_at;
    longint done_at;
    asserted_at = -1;
    fork
      begin
        apb_access(write, write ? REG_REFRESH_INTERVAL : REG_ID, 32'h1234, data, error, aborted);
        done_at = cycle;
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (offset) @(posedge clk);
        #0.3;
        rst_n = 0;
        asserted_at = cycle;
        repeat (32) @(posedge clk);
        #0.3;
        rst_n = 1;
      end
    join
    if (trace)
      $display("rst_n at offset %0d (cycle %0d): %s ended at cycle %0d, pslverr %b, data %h", offset, asserted_at,
               write ? "write" : "read", done_at, error, data);
    if (done_at <= asserted_at) begin
      if (error !== 1'b0 || (!write && data !== ID_VALUE))
        fail($sformatf("access done before rst_n (offset %0d): pslverr %b, data %h", offset, error, data));
    end else if (done_at > asserted_at + 35) begin
      if (error !== 1'b1 || (!write && data !== 0))
        fail($sformatf("%s overlapping rst_n (asserted at cycle %0d, offset %0d) ended at cycle %0d: pslverr %b, data %h",
                       write ? "write" : "read", asserted_at, offset, done_at, error, data));
    end else if (error === 1'b0 && !write && data !== ID_VALUE) begin
      fail($sformatf("read ending at cycle %0d, just after rst_n at cycle %0d (offset %0d), gave %h without pslverr",
                     done_at, asserted_at, offset, data));
    end else if (error === 1'b1 && !write && data !== 0) begin
      fail($sformatf("read ending at cycle %0d, just after rst_n at cycle %0d (offset %0d), gave %h with pslverr",
                     done_at, asserted_at, offset, data));
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic sweep_pclk_reset(int offset, inout logic [31:0] old_value);
    logic [31:0] data;
    logic [31:0] new_value;
    logic error;
    bit aborted;
    longint asserted_at;
    longint done_at;
    new_value = (old_value + 32'h155) & 32'hFFF;
    asserted_at = -1;
    done_at = -1;
    fork
      begin
        apb_access(1, sub_address(1, SUB_AGE_LIMIT), new_value, data, error, aborted);
        if (!aborted)
          done_at = cycle;
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (offset) @(posedge clk);
        #0.3;
        presetn = 0;
        asserted_at = cycle;
        repeat (4) @(posedge pclk);
        #1.0;
        presetn = 1;
      end
    join
    apb_access(0, sub_address(1, SUB_AGE_LIMIT), 0, data, error, aborted);
    if (error !== 1'b0)
      fail($sformatf("first APB read after presetn at offset %0d ended with pslverr", offset));
    if (done_at >= 0 && done_at <= asserted_at && data !== new_value)
      fail($sformatf("write done before presetn at offset %0d, yet the register holds %h", offset, data));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("write cut by presetn at offset %0d left %h, neither %h nor %h", offset, data, old_value,
                     new_value));
    old_value = data;
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] old_value;
    logic error;
    bit aborted;
    longint start;
    int access_cycles;
    watchdog_cycles = 120000;

    // Both at their minimum length from the power-up state
    power_up(32, 4);
    wait_ready();
    start_traffic();
    wait_cycles(150);

    // Each alone at its minimum length, in traffic
    clk_reset_in_traffic(32, 0.3);
    wait_cycles(100);
    assert_pclk_reset(4);
    apb_access(0, REG_ID, 0, data, error, aborted);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("first APB read after a minimum presetn: pslverr %b, data %h", error, data));

    // Both at their minimum length, overlapping
    fork
      assert_clk_reset(32, 0.3);
      begin
        wait_cycles(20);
        assert_pclk_reset(4);
      end
    join
    apb_access(0, REG_ID, 0, data, error, aborted);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("first APB read after both minimum resets: pslverr %b, data %h", error, data));
    wait_ready();
    wait_cycles(150);
    stop_traffic();
    wait_drained();

    // Length of one access in clk cycles
    start = cycle;
    apb_read(REG_ID, data);
    access_cycles = int'(cycle - start);
    $display("one APB access takes %0d clk cycles", access_cycles);

    for (int offset = 0; offset <= access_cycles + 2; offset++)
      sweep_clk_reset(offset, offset % 2 == 1);
    $display("rst_n swept over %0d cycles of an access", access_cycles + 3);
    apb_expect(REG_ID, ID_VALUE, "ID after the rst_n sweep");
    apb_expect(REG_REFRESH_INTERVAL, RESET_T_REFI, "REFRESH_INTERVAL after the rst_n sweep");

    apb_read(sub_address(1, SUB_AGE_LIMIT), old_value);
    for (int offset = 0; offset <= access_cycles + 2; offset++)
      sweep_pclk_reset(offset, old_value);
    $display("presetn swept over %0d cycles of an access", access_cycles + 3);

    wait_ready();
    for (int index = 0; index < 40; index++)
      send(index % 2, random_percent(50), random32() & 32'h000F_FFFF, 0, '1, cycle + index);
    wait_drained();
    final_check();
  endtask

  // rst_n in every phase of a mesh transfer
  task automatic reset_and_recover(int edges);
    longint count_before;
    repeat (edges) @(posedge clk);
    #0.3;
    rst_n = 1;
    count_before = accepted_count[0] + accepted_count[1];
    while (accepted_count[0] + accepted_count[1] == count_before && cycle - release_edge < 3000)
      @(posedge clk);
    if (accepted_count[0] + accepted_count[1] == count_before)
      fail("mesh ports did not open after rst_n");
    wait_cycles(150);
  endtask

  task automatic test_reset_mesh();
    watchdog_cycles = 40000;
    power_up();
    wait_ready();
    rsp_ready_percent[0] = 80;
    rsp_ready_percent[1] = 95;

    // Before valid: the requests arrive during the reset, and the PHY of subchannel
    // 0 initialises after it
    hold_init_after_reset(0, 500);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    wait_cycles(5);
    for (int index = 0; index < 6; index++)
      send(index % 2, index % 3 == 0, random32() & 32'h00FF_FFFF, 0, '1);
    reset_and_recover(34);
    wait_drained();

    start_traffic();
    wait_cycles(200);

    // With valid and ready, in the middle of the cycle
    while (!(mesh0_req_valid && mesh0_req_ready === 1'b1))
      @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 0;
    reset_and_recover(34);

    // At the accepting edge
    forever begin
      @(posedge clk);
      if (mesh1_req_valid && mesh1_req_ready === 1'b1)
        break;
    end
    #0.001;
    rst_n = 0;
    reset_and_recover(34);

    // 200 ps before an edge
    @(posedge clk);
    #(period_ns - 0.2);
    rst_n = 0;
    reset_and_recover(34);

    // During a write's second beat
    forever begin
      @(posedge clk);
      if (mesh0_req_valid && mesh0_req_ready === 1'b1 && mesh0_req_write)
        break;
    end
    #0.4;
    rst_n = 0;
    reset_and_recover(34);

    // Across the cycle
    for (int step = 1; step < 3; step++) begin
      @(posedge clk);
      #(period_ns * step / 3.0);
      rst_n = 0;
      reset_and_recover(34);
    end

    stop_traffic();
    wait_drained();
    final_check();
  endtask

  // Memory BIST during traffic. A March C- pass over the trackers' 256 words takes
  // 2,560 single-port operations; the window allows for the STATUS polling.
  localparam int BIST_CYCLES_LOW = 2400;
  localparam int BIST_CYCLES_HIGH = 2800;

  task automatic bist_session(bit from_pin, logic [31:0] expected_fail);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    longint count_before;
    bit quiesced;
    longint quiesced_at;
    int refreshes;
    logic error;
    bit aborted;
    bist_window = 1;
    if (from_pin) begin
      #0.37;
      mbist_start = 1;
      ports_closed_after = cycle + 12;
    end else begin
      apb_write(REG_CONTROL, 32'h3);
      ports_closed_after = cycle + 4;
    end

    // Quiesce: ports closed, every read answered, then the DFI idle
    start = cycle;
    quiesced = 0;
    quiesced_at = -1;
    while (!quiesced && cycle - start < 8000) begin
      apb_access(0, REG_STATUS, 0, status, error, aborted);
      if (error !== 1'b0) begin
        if (!in_reset && cycle - release_edge > 100)
          fail("STATUS read ended with pslverr during memory BIST");
        continue;
      end
      if (status[3] === 1'b1 || status[1] === 1'b1) begin
        quiesced = 1;
        quiesced_at = status[1] === 1'b1 ? -1 : cycle;
        if (sb.pending_count() != 0)
          fail($sformatf("STATUS quiesced with %0d requests not answered", sb.pending_count()));
        dfi_quiet_after = cycle;
      end
    end
    if (!quiesced)
      fail("memory BIST never reported quiesced");

    start = cycle;
    refreshes = 0;
    for (int subchannel = 0; subchannel < 4; subchannel++)
      refreshes -= int'(dram_refreshes[subchannel]);
    while (mbist_done !== 1'b1 && cycle - start < 10000)
      @(posedge clk);
    if (mbist_done !== 1'b1)
      fail("mbist_done did not rise within 10000 cycles");
    for (int subchannel = 0; subchannel < 4; subchannel++)
      refreshes += int'(dram_refreshes[subchannel]);
    if (refreshes == 0)
      fail($sformatf("no refresh in the %0d cycles of memory BIST", cycle - start));
    $display("memory BIST done at cycle %0d, %0d cycles after STATUS read quiesced, mbist_fail %b", cycle,
             cycle - quiesced_at, mbist_fail);
    if (quiesced_at >= 0 && (cycle - quiesced_at < BIST_CYCLES_LOW || cycle - quiesced_at > BIST_CYCLES_HIGH))
      fail($sformatf("memory BIST done %0d cycles after STATUS read quiesced, not about 2,600", cycle - quiesced_at));
    if (mbist_fail !== (expected_fail != 0))
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail != 0));
    apb_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[2] !== (expected_fail != 0))
      fail($sformatf("STATUS %h at the end of memory BIST", status));
    apb_read(REG_MBIST_FAIL, value);
    if (value !== expected_fail)
      fail($sformatf("MBIST_FAIL %h, expected %h", value, expected_fail));

    // Release: result cleared, traffic resumes
    dfi_quiet_after = 64'h7FFF_FFFF_FFFF_FFFF;
    ports_closed_after = 64'h7FFF_FFFF_FFFF_FFFF;
    start = cycle;
    if (from_pin) begin
      #0.41;
      mbist_start = 0;
    end else begin
      apb_write(REG_CONTROL, 32'h2);
    end
    while (mbist_done !== 1'b0 && cycle - start < 200)
      @(posedge clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done still 1 after the request was released");
    bist_window = 0;
    count_before = accepted_count[0] + accepted_count[1];
    while (traffic_on && accepted_count[0] + accepted_count[1] == count_before && cycle - start < 2000)
      @(posedge clk);
    if (traffic_on && accepted_count[0] + accepted_count[1] == count_before)
      fail("traffic did not resume after memory BIST");
    apb_read(REG_STATUS, status);
    if (status[3:1] !== 3'b000)
      fail($sformatf("STATUS %h after memory BIST was released", status));
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after release");
  endtask

  task automatic test_bist();
    watchdog_cycles = 60000;
    power_up();
    wait_ready();
    start_traffic();
    wait_cycles(300);
    bist_session(0, 0);
    wait_cycles(300);
    bist_session(1, 0);
    wait_cycles(200);

    stop_traffic();
    wait_drained();
    final_check();
  endtask

  task automatic test_bist_fault();
    watchdog_cycles = 20000;
    power_up();
    wait_ready();

    // Stuck-at 1 in write-buffer macro 1 of subchannel 2, then in the tracker macro of port 1
    sram_fault_pkg::fault_scope = "u_subchannel2.u_write_buffer.u_ram1.u_macro";
    sram_fault_pkg::fault_word = 77;
    sram_fault_pkg::fault_bit = 13;
    sram_fault_pkg::fault_value = 1'b1;
    bist_session(0, 32'h1 << (4 * 2 + 1));
    // The pin raised during a reset of clk: the test runs once the reset ends
    sram_fault_pkg::fault_scope = "u_read_tracker1.u_ram.u_macro";
    sram_fault_pkg::fault_word = 200;
    sram_fault_pkg::fault_bit = 40;
    fork
      assert_clk_reset(40, 0.3);
      begin
        wait_cycles(10);
        bist_session(1, 32'h1 << 17);
      end
    join
    sram_fault_pkg::fault_scope = "";
    wait_ready();

    for (int index = 0; index < 40; index++)
      send(index % 2, random_percent(50), random32() & 32'h00FF_FFFF, 0, '1, cycle + index);
    wait_drained();
    final_check();
  endtask

  // Test selection
  // Each test runs from an initial block of its own, so the simulator builds a
  // separate process for each. One case statement over all twelve inlined every
  // task into a single C++ function, whose compile set the time of every bench build.
  function automatic string selected_test();
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    return test;
  endfunction

  function automatic bit known_test(string test);
    case (test)
      "workload":    return 1;
      "idle":        return 1;
      "latency":     return 1;
      "ordering":    return 1;
      "starvation":  return 1;
      "refresh":     return 1;
      "registers":   return 1;
      "reset_each":  return 1;
      "reset_min":   return 1;
      "reset_mesh":  return 1;
      "bist":        return 1;
      "bist_fault":  return 1;
      default:       return 0;
    endcase
  endfunction

  function automatic void start_run();
    string test;
    int seed;
    sb = new();
    cycle = 0;
    pclk_cycle = 0;
    rst_n = 0;
    presetn = 0;
    judge = 0;
    in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    ports_closed_after = 64'h7FFF_FFFF_FFFF_FFFF;
    dfi_quiet_after = 64'h7FFF_FFFF_FFFF_FFFF;
    only_refresh = 0;
    presetn_low_edges = 0;
    watchdog_cycles = 200000;
    apb_busy = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    mbist_start = 0;
    bist_window = 0;
    traffic_on = 0;
    traffic_write_percent = 50;
    traffic_lines = 2048;
    traffic_base[0] = 0;
    traffic_base[1] = 32'h0001_0000;
    refresh_interval = RESET_T_REFI;
    refresh_enable = 1;
    error_count = 0;
    for (int port = 0; port < 2; port++) begin
      rsp_ready_percent[port] = 100;
      rsp_ready[port] = 0;
      presenting[port] = 0;
      next_key[port] = 0;
      last_accept_cycle[port] = -1;
      accepted_count[port] = 0;
      responses_seen[port] = 0;
      mesh_pending[port].delete();
    end
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      timing[subchannel] = reset_timing();
      dfi_init_complete[subchannel] = 0;
      last_command_cycle[subchannel] = 0;
      last_access_cycle[subchannel] = 0;
      last_act_cycle[subchannel] = -1;
      last_refab_cycle[subchannel] = '{-1, -1};
      paced_refab_cycle[subchannel] = '{-1, -1};
    end
    read_events.delete();
    write_events.delete();
    sram_fault_pkg::fault_scope = "";

    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    test = selected_test();
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
  endfunction

  // The delay lets the clock block read +period_ns before the banner prints it
  initial if (!known_test(selected_test())) begin
    #0;
    start_run();
    fail($sformatf("unknown test %s", selected_test()));
    finish_run();
  end

  initial if (selected_test() == "workload") begin
    start_run();
    test_workload();
    finish_run();
  end

  initial if (selected_test() == "idle") begin
    start_run();
    test_idle();
    finish_run();
  end

  initial if (selected_test() == "latency") begin
    start_run();
    test_latency();
    finish_run();
  end

  initial if (selected_test() == "ordering") begin
    start_run();
    test_ordering();
    finish_run();
  end

  initial if (selected_test() == "starvation") begin
    start_run();
    test_starvation();
    finish_run();
  end

  initial if (selected_test() == "refresh") begin
    start_run();
    test_refresh();
    finish_run();
  end

  initial if (selected_test() == "registers") begin
    start_run();
    test_registers();
    finish_run();
  end

  initial if (selected_test() == "reset_each") begin
    start_run();
    test_reset_each();
    finish_run();
  end

  initial if (selected_test() == "reset_min") begin
    start_run();
    test_reset_min();
    finish_run();
  end

  initial if (selected_test() == "reset_mesh") begin
    start_run();
    test_reset_mesh();
    finish_run();
  end

  initial if (selected_test() == "bist") begin
    start_run();
    test_bist();
    finish_run();
  end

  initial if (selected_test() == "bist_fault") begin
    start_run();
    test_bist_fault();
    finish_run();
  end

endmodule
