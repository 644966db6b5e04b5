// Bannerstone-SCH top level: two mesh ports, four subchannels and the top's own units
module bannerstone_sch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         mesh0_req_valid,
  output logic         mesh0_req_ready,
  input  logic         mesh0_req_write,
  // Bits 39:38 and 5:0 take no part in the address map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  mesh0_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   mesh0_req_source,
  input  logic [11:0]  mesh0_req_tag,
  input  logic [3:0]   mesh0_req_qos,
  input  logic [511:0] mesh0_req_wdata,
  input  logic [63:0]  mesh0_req_wstrb,
  output logic         mesh0_rsp_valid,
  input  logic         mesh0_rsp_ready,
  output logic         mesh0_rsp_write,
  output logic [7:0]   mesh0_rsp_source,
  output logic [11:0]  mesh0_rsp_tag,
  output logic [7:0]   mesh0_rsp_slot,

  input  logic         mesh1_req_valid,
  output logic         mesh1_req_ready,
  input  logic         mesh1_req_write,
  // Bits 39:38 and 5:0 take no part in the address map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  mesh1_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   mesh1_req_source,
  input  logic [11:0]  mesh1_req_tag,
  input  logic [3:0]   mesh1_req_qos,
  input  logic [511:0] mesh1_req_wdata,
  input  logic [63:0]  mesh1_req_wstrb,
  output logic         mesh1_rsp_valid,
  input  logic         mesh1_rsp_ready,
  output logic         mesh1_rsp_write,
  output logic [7:0]   mesh1_rsp_source,
  output logic [11:0]  mesh1_rsp_tag,
  output logic [7:0]   mesh1_rsp_slot,

  output logic [55:0]  dfi0_address,
  output logic [7:0]   dfi0_cs_n,
  output logic         dfi0_wrdata_en,
  output logic [255:0] dfi0_wrdata,
  output logic [31:0]  dfi0_wrdata_mask,
  output logic         dfi0_rddata_en,
  output logic [8:0]   dfi0_rddata_handle,
  input  logic         dfi0_init_complete,

  output logic [55:0]  dfi1_address,
  output logic [7:0]   dfi1_cs_n,
  output logic         dfi1_wrdata_en,
  output logic [255:0] dfi1_wrdata,
  output logic [31:0]  dfi1_wrdata_mask,
  output logic         dfi1_rddata_en,
  output logic [8:0]   dfi1_rddata_handle,
  input  logic         dfi1_init_complete,

  output logic [55:0]  dfi2_address,
  output logic [7:0]   dfi2_cs_n,
  output logic         dfi2_wrdata_en,
  output logic [255:0] dfi2_wrdata,
  output logic [31:0]  dfi2_wrdata_mask,
  output logic         dfi2_rddata_en,
  output logic [8:0]   dfi2_rddata_handle,
  input  logic         dfi2_init_complete,

  output logic [55:0]  dfi3_address,
  output logic [7:0]   dfi3_cs_n,
  output logic         dfi3_wrdata_en,
  output logic [255:0] dfi3_wrdata,
  output logic [31:0]  dfi3_wrdata_mask,
  output logic         dfi3_rddata_en,
  output logic [8:0]   dfi3_rddata_handle,
  input  logic         dfi3_init_complete,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // The pclk chain is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Resets and test
  logic        core_rst_n;
  logic        handshake_rst_n;
  logic        apb_rst_n;
  logic [1:0]  ingress_rst_n;
  logic [1:0]  tracker_rst_n;
  logic [1:0]  response_rst_n;
  logic        router_rst_n;
  logic        control_rst_n;
  logic [3:0]  dfi_rst_n;
  logic [3:0]  subchannel_rst_n;
  logic [3:0]  return_rst_n;
  logic        all_ready;
  logic        accept_enable;
  logic        quiesced;
  logic        traffic_idle;
  logic        mbist_request;
  logic        mbist_done_level;
  logic        mbist_fail_level;
  logic [17:0] mbist_fail_map;
  logic [1:0]       tracker_bist_active;
  logic [1:0]       tracker_bist_ce;
  logic [1:0]       tracker_bist_we;
  logic [1:0][7:0]  tracker_bist_addr;
  logic [1:0][63:0] tracker_bist_wr_data;
  logic [1:0][63:0] tracker_rd_data;

  // Mesh ports
  logic [1:0]        ready_reg;
  logic [1:0]        rsp_valid_reg;
  logic [1:0]        ingress_empty;
  logic [1:0]        accepted_read;
  logic [1:0]        accepted_write;
  logic [1:0]        read_valid;
  logic [1:0][31:0]  read_line;
  logic [1:0][3:0]   read_qos;
  logic [1:0]        read_grant;
  logic [1:0][31:0]  alloc_line;
  logic [1:0][7:0]   alloc_source;
  logic [1:0][11:0]  alloc_tag;
  logic [1:0][3:0]   alloc_qos;
  logic [1:0]        write_valid;
  logic [1:0][31:0]  write_line;
  logic [1:0][7:0]   write_source;
  logic [1:0][11:0]  write_tag;
  logic [1:0][3:0]   write_qos;
  logic [1:0]        write_grant;
  logic [1:0][255:0] beat_data;
  logic [1:0][31:0]  beat_strobe;

  // Hashed addresses
  logic [1:0][1:0]   read_subchannel;
  logic [1:0]        read_rank;
  logic [1:0][2:0]   read_bank_group;
  logic [1:0][1:0]   read_bank;
  logic [1:0][17:0]  read_row;
  logic [1:0][5:0]   read_column;
  logic [1:0][1:0]   write_subchannel;
  logic [1:0]        write_rank;
  logic [1:0][2:0]   write_bank_group;
  logic [1:0][1:0]   write_bank;
  logic [1:0][17:0]  write_row;
  logic [1:0][5:0]   write_column;

  // Trackers and responses
  logic [1:0]        alloc_ready;
  logic [1:0][7:0]   alloc_slot;
  logic [1:0][8:0]   outstanding;
  logic [1:0]        lookup_request;
  logic [1:0][7:0]   lookup_slot;
  logic [1:0]        macro_busy;
  logic [1:0]        lookup_data_valid;
  logic [1:0][7:0]   lookup_source;
  logic [1:0][11:0]  lookup_tag;
  logic [1:0]        free_valid;
  logic [1:0][7:0]   free_slot;
  logic [1:0]        ack_valid;
  logic [1:0][7:0]   ack_source;
  logic [1:0][11:0]  ack_tag;
  logic [1:0]        ack_room;
  logic [1:0]        response_empty;
  logic              router_idle;

  // Subchannel requests and returns
  logic [3:0]        sub_req_valid;
  logic [3:0]        sub_req_write;
  logic [3:0]        sub_req_rank;
  logic [3:0][2:0]   sub_req_bank_group;
  logic [3:0][1:0]   sub_req_bank;
  logic [3:0][17:0]  sub_req_row;
  logic [3:0][5:0]   sub_req_column;
  logic [3:0]        sub_req_port;
  logic [3:0][7:0]   sub_req_slot;
  logic [3:0][3:0]   sub_req_qos;
  logic [3:0]        sub_req_wbeat;
  logic [3:0][255:0] sub_req_wdata;
  logic [3:0][31:0]  sub_req_wstrb;
  logic [3:0]        sub_ret_rd_issue;
  logic [3:0]        sub_ret_rd_rank;
  logic [3:0]        sub_ret_rd_port;
  logic [3:0][7:0]   sub_ret_rd_slot;
  logic [3:0]        sub_ret_wr_free;
  logic [3:0]        sub_ret_wr_free_rank;
  logic [3:0]        sub_ret_wr_merge;
  logic [3:0]        sub_ret_wr_merge_rank;
  logic [3:0]        sub_ret_ready;
  logic [3:0]        sub_ret_idle;
  logic [3:0]        ret_rd_issue;
  logic [3:0]        ret_rd_rank;
  logic [3:0]        ret_rd_port;
  logic [3:0][7:0]   ret_rd_slot;
  logic [3:0]        ret_wr_free;
  logic [3:0]        ret_wr_free_rank;
  logic [3:0]        ret_wr_merge;
  logic [3:0]        ret_wr_merge_rank;
  logic [3:0]        ret_ready;
  logic [3:0]        ret_idle;

  // Registers, refresh and BIST of the subchannels
  logic [3:0]        reg_valid;
  logic              reg_write;
  logic [5:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [3:0]        sub_reg_ready;
  logic [3:0][31:0]  sub_reg_rdata;
  logic [3:0]        reg_ready;
  logic [3:0][31:0]  reg_rdata;
  logic              refresh_enable;
  logic [15:0]       refresh_interval;
  logic [3:0][1:0]   ref_due;
  logic [3:0]        sub_mbist_run;
  logic [3:0]        sub_mbist_done;
  logic [3:0][3:0]   sub_mbist_fail;
  logic [3:0]        subchannel_mbist_done;
  logic [3:0][3:0]   subchannel_mbist_fail;

  // Subchannel DFI
  logic [3:0][55:0]  sub_dfi_address;
  logic [3:0][7:0]   sub_dfi_cs_n;
  logic [3:0]        sub_dfi_wrdata_en;
  logic [3:0][255:0] sub_dfi_wrdata;
  logic [3:0][31:0]  sub_dfi_wrdata_mask;
  logic [3:0]        sub_dfi_rddata_en;
  logic [3:0][8:0]   sub_dfi_rddata_handle;
  logic [3:0]        sub_dfi_init_complete;

  // APB access in the clk domain
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  // Scan chains through the subchannels
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][15:0] subchannel_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  test_control u_test_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .apb_rst_n             (apb_rst_n),
    .mbist_start           (mbist_start),
    .mbist_request         (mbist_request),
    .subchannel_ready      (ret_ready),
    .subchannel_idle       (ret_idle),
    .traffic_idle          (traffic_idle),
    .all_ready             (all_ready),
    .accept_enable         (accept_enable),
    .quiesced              (quiesced),
    .mbist_run             (sub_mbist_run),
    .subchannel_mbist_done (subchannel_mbist_done),
    .subchannel_mbist_fail (subchannel_mbist_fail),
    .mbist_done            (mbist_done_level),
    .mbist_fail            (mbist_fail_level),
    .mbist_fail_map        (mbist_fail_map),
    .tracker_bist_active   (tracker_bist_active),
    .tracker_bist_ce       (tracker_bist_ce),
    .tracker_bist_we       (tracker_bist_we),
    .tracker_bist_addr     (tracker_bist_addr),
    .tracker_bist_wr_data  (tracker_bist_wr_data),
    .tracker_rd_data       (tracker_rd_data)
  );

  assign mbist_done = mbist_done_level;
  assign mbist_fail = mbist_fail_level;
  assign traffic_idle = (ingress_empty == 2'b11) & (response_empty == 2'b11) & router_idle & (outstanding == '0);

  // Reset stages
  // Every unit takes the synchronized reset through a register of its own,
  // which keeps each reset tree local and a full cycle long. Each subchannel
  // registers its copy once more. A DFI port and its subchannel take copies of
  // one stage, because the subchannel counts a command in its refresh state only
  // if the port's register takes it.
  always_ff @(posedge clk) begin
    ingress_rst_n <= {2{core_rst_n}};
    tracker_rst_n <= {2{core_rst_n}};
    response_rst_n <= {2{core_rst_n}};
    router_rst_n <= core_rst_n;
    control_rst_n <= core_rst_n;
    dfi_rst_n <= {4{core_rst_n}};
    subchannel_rst_n <= {4{core_rst_n}};
    return_rst_n <= {4{core_rst_n}};
  end

  // Mesh handshake gating
  // Both handshake outputs of each port are ANDed with the output of a
  // synchronizer of their own as the last gate before the pin, so no transfer
  // happens on either channel at the edge where a reset takes hold. That
  // synchronizer drives only the four gates, so it sits between rst_n and the
  // mesh pins, whereas the core synchronizer drives every reset stage. rst_n
  // reaches the pins through the gates asynchronously, and both that path and
  // the synchronizer's release have their own timing exceptions.
  reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (handshake_rst_n)
  );

  // Mesh port 0
  assign mesh0_req_ready = ready_reg[0] & handshake_rst_n;
  assign mesh0_rsp_valid = rsp_valid_reg[0] & handshake_rst_n;

  mesh_ingress u_mesh_ingress0 (
    .clk                 (clk),
    .rst_n               (ingress_rst_n[0]),
    .test_mode           (test_mode),
    .req_valid           (mesh0_req_valid),
    .req_write           (mesh0_req_write),
    .req_line            (mesh0_req_addr[37:6]),
    .req_source          (mesh0_req_source),
    .req_tag             (mesh0_req_tag),
    .req_qos             (mesh0_req_qos),
    .req_wdata           (mesh0_req_wdata),
    .req_wstrb           (mesh0_req_wstrb),
    .ready_reg           (ready_reg[0]),
    .ready_pin           (mesh0_req_ready),
    .accept_enable       (accept_enable),
    .tracker_outstanding (outstanding[0]),
    .read_valid          (read_valid[0]),
    .read_line           (read_line[0]),
    .read_qos            (read_qos[0]),
    .read_grant          (read_grant[0]),
    .alloc_line          (alloc_line[0]),
    .alloc_source        (alloc_source[0]),
    .alloc_tag           (alloc_tag[0]),
    .alloc_qos           (alloc_qos[0]),
    .write_valid         (write_valid[0]),
    .write_line          (write_line[0]),
    .write_source        (write_source[0]),
    .write_tag           (write_tag[0]),
    .write_qos           (write_qos[0]),
    .write_grant         (write_grant[0]),
    .beat_data           (beat_data[0]),
    .beat_strobe         (beat_strobe[0]),
    .accepted_read       (accepted_read[0]),
    .accepted_write      (accepted_write[0]),
    .empty               (ingress_empty[0])
  );

  address_hash u_read_hash0 (
    .line       (read_line[0]),
    .subchannel (read_subchannel[0]),
    .rank       (read_rank[0]),
    .bank_group (read_bank_group[0]),
    .bank       (read_bank[0]),
    .row        (read_row[0]),
    .column     (read_column[0])
  );

  address_hash u_write_hash0 (
    .line       (write_line[0]),
    .subchannel (write_subchannel[0]),
    .rank       (write_rank[0]),
    .bank_group (write_bank_group[0]),
    .bank       (write_bank[0]),
    .row        (write_row[0]),
    .column     (write_column[0])
  );

  read_tracker u_read_tracker0 (
    .clk               (clk),
    .rst_n             (tracker_rst_n[0]),
    .alloc_grant       (read_grant[0]),
    .alloc_line        (alloc_line[0]),
    .alloc_source      (alloc_source[0]),
    .alloc_tag         (alloc_tag[0]),
    .alloc_qos         (alloc_qos[0]),
    .alloc_ready       (alloc_ready[0]),
    .alloc_slot        (alloc_slot[0]),
    .outstanding       (outstanding[0]),
    .lookup_request    (lookup_request[0]),
    .lookup_slot       (lookup_slot[0]),
    .macro_busy        (macro_busy[0]),
    .lookup_data_valid (lookup_data_valid[0]),
    .lookup_source     (lookup_source[0]),
    .lookup_tag        (lookup_tag[0]),
    .free_valid        (free_valid[0]),
    .free_slot         (free_slot[0]),
    .bist_active       (tracker_bist_active[0]),
    .bist_ce           (tracker_bist_ce[0]),
    .bist_we           (tracker_bist_we[0]),
    .bist_addr         (tracker_bist_addr[0]),
    .bist_wr_data      (tracker_bist_wr_data[0]),
    .macro_rd_data     (tracker_rd_data[0])
  );

  response_merge #(
    .PORT (1'b0)
  ) u_response_merge0 (
    .clk               (clk),
    .rst_n             (response_rst_n[0]),
    .issue_valid       (ret_rd_issue),
    .issue_port        (ret_rd_port),
    .issue_slot        (ret_rd_slot),
    .lookup_request    (lookup_request[0]),
    .lookup_slot       (lookup_slot[0]),
    .macro_busy        (macro_busy[0]),
    .lookup_data_valid (lookup_data_valid[0]),
    .lookup_source     (lookup_source[0]),
    .lookup_tag        (lookup_tag[0]),
    .ack_valid         (ack_valid[0]),
    .ack_source        (ack_source[0]),
    .ack_tag           (ack_tag[0]),
    .ack_room          (ack_room[0]),
    .free_valid        (free_valid[0]),
    .free_slot         (free_slot[0]),
    .rsp_valid         (rsp_valid_reg[0]),
    .rsp_ready         (mesh0_rsp_ready),
    .rsp_write         (mesh0_rsp_write),
    .rsp_source        (mesh0_rsp_source),
    .rsp_tag           (mesh0_rsp_tag),
    .rsp_slot          (mesh0_rsp_slot),
    .empty             (response_empty[0])
  );

  // Mesh port 1
  assign mesh1_req_ready = ready_reg[1] & handshake_rst_n;
  assign mesh1_rsp_valid = rsp_valid_reg[1] & handshake_rst_n;

  mesh_ingress u_mesh_ingress1 (
    .clk                 (clk),
    .rst_n               (ingress_rst_n[1]),
    .test_mode           (test_mode),
    .req_valid           (mesh1_req_valid),
    .req_write           (mesh1_req_write),
    .req_line            (mesh1_req_addr[37:6]),
    .req_source          (mesh1_req_source),
    .req_tag             (mesh1_req_tag),
    .req_qos             (mesh1_req_qos),
    .req_wdata           (mesh1_req_wdata),
    .req_wstrb           (mesh1_req_wstrb),
    .ready_reg           (ready_reg[1]),
    .ready_pin           (mesh1_req_ready),
    .accept_enable       (accept_enable),
    .tracker_outstanding (outstanding[1]),
    .read_valid          (read_valid[1]),
    .read_line           (read_line[1]),
    .read_qos            (read_qos[1]),
    .read_grant          (read_grant[1]),
    .alloc_line          (alloc_line[1]),
    .alloc_source        (alloc_source[1]),
    .alloc_tag           (alloc_tag[1]),
    .alloc_qos           (alloc_qos[1]),
    .write_valid         (write_valid[1]),
    .write_line          (write_line[1]),
    .write_source        (write_source[1]),
    .write_tag           (write_tag[1]),
    .write_qos           (write_qos[1]),
    .write_grant         (write_grant[1]),
    .beat_data           (beat_data[1]),
    .beat_strobe         (beat_strobe[1]),
    .accepted_read       (accepted_read[1]),
    .accepted_write      (accepted_write[1]),
    .empty               (ingress_empty[1])
  );

  address_hash u_read_hash1 (
    .line       (read_line[1]),
    .subchannel (read_subchannel[1]),
    .rank       (read_rank[1]),
    .bank_group (read_bank_group[1]),
    .bank       (read_bank[1]),
    .row        (read_row[1]),
    .column     (read_column[1])
  );

  address_hash u_write_hash1 (
    .line       (write_line[1]),
    .subchannel (write_subchannel[1]),
    .rank       (write_rank[1]),
    .bank_group (write_bank_group[1]),
    .bank       (write_bank[1]),
    .row        (write_row[1]),
    .column     (write_column[1])
  );

  read_tracker u_read_tracker1 (
    .clk               (clk),
    .rst_n             (tracker_rst_n[1]),
    .alloc_grant       (read_grant[1]),
    .alloc_line        (alloc_line[1]),
    .alloc_source      (alloc_source[1]),
    .alloc_tag         (alloc_tag[1]),
    .alloc_qos         (alloc_qos[1]),
    .alloc_ready       (alloc_ready[1]),
    .alloc_slot        (alloc_slot[1]),
    .outstanding       (outstanding[1]),
    .lookup_request    (lookup_request[1]),
    .lookup_slot       (lookup_slot[1]),
    .macro_busy        (macro_busy[1]),
    .lookup_data_valid (lookup_data_valid[1]),
    .lookup_source     (lookup_source[1]),
    .lookup_tag        (lookup_tag[1]),
    .free_valid        (free_valid[1]),
    .free_slot         (free_slot[1]),
    .bist_active       (tracker_bist_active[1]),
    .bist_ce           (tracker_bist_ce[1]),
    .bist_we           (tracker_bist_we[1]),
    .bist_addr         (tracker_bist_addr[1]),
    .bist_wr_data      (tracker_bist_wr_data[1]),
    .macro_rd_data     (tracker_rd_data[1])
  );

  response_merge #(
    .PORT (1'b1)
  ) u_response_merge1 (
    .clk               (clk),
    .rst_n             (response_rst_n[1]),
    .issue_valid       (ret_rd_issue),
    .issue_port        (ret_rd_port),
    .issue_slot        (ret_rd_slot),
    .lookup_request    (lookup_request[1]),
    .lookup_slot       (lookup_slot[1]),
    .macro_busy        (macro_busy[1]),
    .lookup_data_valid (lookup_data_valid[1]),
    .lookup_source     (lookup_source[1]),
    .lookup_tag        (lookup_tag[1]),
    .ack_valid         (ack_valid[1]),
    .ack_source        (ack_source[1]),
    .ack_tag           (ack_tag[1]),
    .ack_room          (ack_room[1]),
    .free_valid        (free_valid[1]),
    .free_slot         (free_slot[1]),
    .rsp_valid         (rsp_valid_reg[1]),
    .rsp_ready         (mesh1_rsp_ready),
    .rsp_write         (mesh1_rsp_write),
    .rsp_source        (mesh1_rsp_source),
    .rsp_tag           (mesh1_rsp_tag),
    .rsp_slot          (mesh1_rsp_slot),
    .empty             (response_empty[1])
  );

  // Router
  subchannel_router #(
    .QUEUE_DEPTH (subchannel_pkg::QUEUE_DEPTH)
  ) u_subchannel_router (
    .clk               (clk),
    .rst_n             (router_rst_n),
    .test_mode         (test_mode),
    .read_valid        (read_valid),
    .read_ready        (alloc_ready),
    .read_subchannel   (read_subchannel),
    .read_rank         (read_rank),
    .read_bank_group   (read_bank_group),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_column       (read_column),
    .read_qos          (read_qos),
    .read_slot         (alloc_slot),
    .read_grant        (read_grant),
    .write_valid       (write_valid),
    .write_room        (ack_room),
    .write_subchannel  (write_subchannel),
    .write_rank        (write_rank),
    .write_bank_group  (write_bank_group),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_column      (write_column),
    .write_qos         (write_qos),
    .write_source      (write_source),
    .write_tag         (write_tag),
    .write_grant       (write_grant),
    .beat_data         (beat_data),
    .beat_strobe       (beat_strobe),
    .ack_valid         (ack_valid),
    .ack_source        (ack_source),
    .ack_tag           (ack_tag),
    .req_valid         (sub_req_valid),
    .req_write         (sub_req_write),
    .req_rank          (sub_req_rank),
    .req_bank_group    (sub_req_bank_group),
    .req_bank          (sub_req_bank),
    .req_row           (sub_req_row),
    .req_column        (sub_req_column),
    .req_port          (sub_req_port),
    .req_slot          (sub_req_slot),
    .req_qos           (sub_req_qos),
    .req_wbeat         (sub_req_wbeat),
    .req_wdata         (sub_req_wdata),
    .req_wstrb         (sub_req_wstrb),
    .ret_rd_issue      (ret_rd_issue),
    .ret_rd_rank       (ret_rd_rank),
    .ret_wr_free       (ret_wr_free),
    .ret_wr_free_rank  (ret_wr_free_rank),
    .ret_wr_merge      (ret_wr_merge),
    .ret_wr_merge_rank (ret_wr_merge_rank),
    .idle              (router_idle)
  );

  // Refresh
  // The due schedule stands for the DRAM's, which a reset of clk alone and a
  // pause of the PHYs leave running. It restarts only while every PHY initializes
  // its DRAM, from a reset with all four inputs at 0 until one of them rises.
  logic dram_uninitialized;

  always_ff @(posedge clk) begin
    dram_uninitialized <= (sub_dfi_init_complete == 4'b0000) & (dram_uninitialized | ~core_rst_n);
  end

  refresh_stagger u_refresh_stagger (
    .clk         (clk),
    .restart_n   (~dram_uninitialized),
    .enable      (refresh_enable),
    .interval    (refresh_interval),
    .refresh_due (ref_due)
  );

  // Registers
  apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (control_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  register_file u_register_file (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .mbist_request    (mbist_request),
    .refresh_enable   (refresh_enable),
    .refresh_interval (refresh_interval),
    .ready            (all_ready),
    .mbist_done       (mbist_done_level),
    .mbist_fail       (mbist_fail_level),
    .quiesced         (quiesced),
    .mbist_fail_map   (mbist_fail_map),
    .accepted_read    (accepted_read),
    .accepted_write   (accepted_write)
  );

  // Scan
  // The chains are stitched after synthesis, through the subchannels and back
  // through the top's own flops, so the RTL drives scan_out low.
  assign subchannel_chain[0] = scan_in[15:0];
  assign scan_out = '0;

  // Subchannel 0
  subchannel_scheduler u_subchannel0 (
    .clk               (clk),
    .rst_n             (subchannel_rst_n[0]),
    .req_valid         (sub_req_valid[0]),
    .req_write         (sub_req_write[0]),
    .req_rank          (sub_req_rank[0]),
    .req_bank_group    (sub_req_bank_group[0]),
    .req_bank          (sub_req_bank[0]),
    .req_row           (sub_req_row[0]),
    .req_column        (sub_req_column[0]),
    .req_port          (sub_req_port[0]),
    .req_slot          (sub_req_slot[0]),
    .req_qos           (sub_req_qos[0]),
    .req_wbeat         (sub_req_wbeat[0]),
    .req_wdata         (sub_req_wdata[0]),
    .req_wstrb         (sub_req_wstrb[0]),
    .ret_rd_issue      (sub_ret_rd_issue[0]),
    .ret_rd_rank       (sub_ret_rd_rank[0]),
    .ret_rd_port       (sub_ret_rd_port[0]),
    .ret_rd_slot       (sub_ret_rd_slot[0]),
    .ret_wr_free       (sub_ret_wr_free[0]),
    .ret_wr_free_rank  (sub_ret_wr_free_rank[0]),
    .ret_wr_merge      (sub_ret_wr_merge[0]),
    .ret_wr_merge_rank (sub_ret_wr_merge_rank[0]),
    .ret_ready         (sub_ret_ready[0]),
    .ret_idle          (sub_ret_idle[0]),
    .reg_valid         (reg_valid[0]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (sub_reg_ready[0]),
    .reg_rdata         (sub_reg_rdata[0]),
    .ref_due           (ref_due[0]),
    .dfi_address       (sub_dfi_address[0]),
    .dfi_cs_n          (sub_dfi_cs_n[0]),
    .dfi_wrdata_en     (sub_dfi_wrdata_en[0]),
    .dfi_wrdata        (sub_dfi_wrdata[0]),
    .dfi_wrdata_mask   (sub_dfi_wrdata_mask[0]),
    .dfi_rddata_en     (sub_dfi_rddata_en[0]),
    .dfi_rddata_handle (sub_dfi_rddata_handle[0]),
    .dfi_init_complete (sub_dfi_init_complete[0]),
    .scan_in           (subchannel_chain[0]),
    .scan_out          (subchannel_chain[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .mbist_run         (sub_mbist_run[0]),
    .mbist_done        (sub_mbist_done[0]),
    .mbist_fail        (sub_mbist_fail[0])
  );

  return_stage u_return_stage0 (
    .clk               (clk),
    .rst_n             (return_rst_n[0]),
    .sub_rd_issue      (sub_ret_rd_issue[0]),
    .sub_rd_rank       (sub_ret_rd_rank[0]),
    .sub_rd_port       (sub_ret_rd_port[0]),
    .sub_rd_slot       (sub_ret_rd_slot[0]),
    .sub_wr_free       (sub_ret_wr_free[0]),
    .sub_wr_free_rank  (sub_ret_wr_free_rank[0]),
    .sub_wr_merge      (sub_ret_wr_merge[0]),
    .sub_wr_merge_rank (sub_ret_wr_merge_rank[0]),
    .sub_ready         (sub_ret_ready[0]),
    .sub_idle          (sub_ret_idle[0]),
    .sub_reg_ready     (sub_reg_ready[0]),
    .sub_reg_rdata     (sub_reg_rdata[0]),
    .sub_mbist_done    (sub_mbist_done[0]),
    .sub_mbist_fail    (sub_mbist_fail[0]),
    .rd_issue          (ret_rd_issue[0]),
    .rd_rank           (ret_rd_rank[0]),
    .rd_port           (ret_rd_port[0]),
    .rd_slot           (ret_rd_slot[0]),
    .wr_free           (ret_wr_free[0]),
    .wr_free_rank      (ret_wr_free_rank[0]),
    .wr_merge          (ret_wr_merge[0]),
    .wr_merge_rank     (ret_wr_merge_rank[0]),
    .ready             (ret_ready[0]),
    .idle              (ret_idle[0]),
    .reg_ready         (reg_ready[0]),
    .reg_rdata         (reg_rdata[0]),
    .mbist_done        (subchannel_mbist_done[0]),
    .mbist_fail        (subchannel_mbist_fail[0])
  );

  dfi_port u_dfi_port0 (
    .clk               (clk),
    .rst_n             (dfi_rst_n[0]),
    .sub_address       (sub_dfi_address[0]),
    .sub_cs_n          (sub_dfi_cs_n[0]),
    .sub_wrdata_en     (sub_dfi_wrdata_en[0]),
    .sub_wrdata        (sub_dfi_wrdata[0]),
    .sub_wrdata_mask   (sub_dfi_wrdata_mask[0]),
    .sub_rddata_en     (sub_dfi_rddata_en[0]),
    .sub_rddata_handle (sub_dfi_rddata_handle[0]),
    .sub_init_complete (sub_dfi_init_complete[0]),
    .dfi_address       (dfi0_address),
    .dfi_cs_n          (dfi0_cs_n),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_wrdata_mask   (dfi0_wrdata_mask),
    .dfi_rddata_en     (dfi0_rddata_en),
    .dfi_rddata_handle (dfi0_rddata_handle),
    .dfi_init_complete (dfi0_init_complete)
  );

  // Subchannel 1
  subchannel_scheduler u_subchannel1 (
    .clk               (clk),
    .rst_n             (subchannel_rst_n[1]),
    .req_valid         (sub_req_valid[1]),
    .req_write         (sub_req_write[1]),
    .req_rank          (sub_req_rank[1]),
    .req_bank_group    (sub_req_bank_group[1]),
    .req_bank          (sub_req_bank[1]),
    .req_row           (sub_req_row[1]),
    .req_column        (sub_req_column[1]),
    .req_port          (sub_req_port[1]),
    .req_slot          (sub_req_slot[1]),
    .req_qos           (sub_req_qos[1]),
    .req_wbeat         (sub_req_wbeat[1]),
    .req_wdata         (sub_req_wdata[1]),
    .req_wstrb         (sub_req_wstrb[1]),
    .ret_rd_issue      (sub_ret_rd_issue[1]),
    .ret_rd_rank       (sub_ret_rd_rank[1]),
    .ret_rd_port       (sub_ret_rd_port[1]),
    .ret_rd_slot       (sub_ret_rd_slot[1]),
    .ret_wr_free       (sub_ret_wr_free[1]),
    .ret_wr_free_rank  (sub_ret_wr_free_rank[1]),
    .ret_wr_merge      (sub_ret_wr_merge[1]),
    .ret_wr_merge_rank (sub_ret_wr_merge_rank[1]),
    .ret_ready         (sub_ret_ready[1]),
    .ret_idle          (sub_ret_idle[1]),
    .reg_valid         (reg_valid[1]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (sub_reg_ready[1]),
    .reg_rdata         (sub_reg_rdata[1]),
    .ref_due           (ref_due[1]),
    .dfi_address       (sub_dfi_address[1]),
    .dfi_cs_n          (sub_dfi_cs_n[1]),
    .dfi_wrdata_en     (sub_dfi_wrdata_en[1]),
    .dfi_wrdata        (sub_dfi_wrdata[1]),
    .dfi_wrdata_mask   (sub_dfi_wrdata_mask[1]),
    .dfi_rddata_en     (sub_dfi_rddata_en[1]),
    .dfi_rddata_handle (sub_dfi_rddata_handle[1]),
    .dfi_init_complete (sub_dfi_init_complete[1]),
    .scan_in           (subchannel_chain[1]),
    .scan_out          (subchannel_chain[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .mbist_run         (sub_mbist_run[1]),
    .mbist_done        (sub_mbist_done[1]),
    .mbist_fail        (sub_mbist_fail[1])
  );

  return_stage u_return_stage1 (
    .clk               (clk),
    .rst_n             (return_rst_n[1]),
    .sub_rd_issue      (sub_ret_rd_issue[1]),
    .sub_rd_rank       (sub_ret_rd_rank[1]),
    .sub_rd_port       (sub_ret_rd_port[1]),
    .sub_rd_slot       (sub_ret_rd_slot[1]),
    .sub_wr_free       (sub_ret_wr_free[1]),
    .sub_wr_free_rank  (sub_ret_wr_free_rank[1]),
    .sub_wr_merge      (sub_ret_wr_merge[1]),
    .sub_wr_merge_rank (sub_ret_wr_merge_rank[1]),
    .sub_ready         (sub_ret_ready[1]),
    .sub_idle          (sub_ret_idle[1]),
    .sub_reg_ready     (sub_reg_ready[1]),
    .sub_reg_rdata     (sub_reg_rdata[1]),
    .sub_mbist_done    (sub_mbist_done[1]),
    .sub_mbist_fail    (sub_mbist_fail[1]),
    .rd_issue          (ret_rd_issue[1]),
    .rd_rank           (ret_rd_rank[1]),
    .rd_port           (ret_rd_port[1]),
    .rd_slot           (ret_rd_slot[1]),
    .wr_free           (ret_wr_free[1]),
    .wr_free_rank      (ret_wr_free_rank[1]),
    .wr_merge          (ret_wr_merge[1]),
    .wr_merge_rank     (ret_wr_merge_rank[1]),
    .ready             (ret_ready[1]),
    .idle              (ret_idle[1]),
    .reg_ready         (reg_ready[1]),
    .reg_rdata         (reg_rdata[1]),
    .mbist_done        (subchannel_mbist_done[1]),
    .mbist_fail        (subchannel_mbist_fail[1])
  );

  dfi_port u_dfi_port1 (
    .clk               (clk),
    .rst_n             (dfi_rst_n[1]),
    .sub_address       (sub_dfi_address[1]),
    .sub_cs_n          (sub_dfi_cs_n[1]),
    .sub_wrdata_en     (sub_dfi_wrdata_en[1]),
    .sub_wrdata        (sub_dfi_wrdata[1]),
    .sub_wrdata_mask   (sub_dfi_wrdata_mask[1]),
    .sub_rddata_en     (sub_dfi_rddata_en[1]),
    .sub_rddata_handle (sub_dfi_rddata_handle[1]),
    .sub_init_complete (sub_dfi_init_complete[1]),
    .dfi_address       (dfi1_address),
    .dfi_cs_n          (dfi1_cs_n),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_wrdata_mask   (dfi1_wrdata_mask),
    .dfi_rddata_en     (dfi1_rddata_en),
    .dfi_rddata_handle (dfi1_rddata_handle),
    .dfi_init_complete (dfi1_init_complete)
  );

  // Subchannel 2
  subchannel_scheduler u_subchannel2 (
    .clk               (clk),
    .rst_n             (subchannel_rst_n[2]),
    .req_valid         (sub_req_valid[2]),
    .req_write         (sub_req_write[2]),
    .req_rank          (sub_req_rank[2]),
    .req_bank_group    (sub_req_bank_group[2]),
    .req_bank          (sub_req_bank[2]),
    .req_row           (sub_req_row[2]),
    .req_column        (sub_req_column[2]),
    .req_port          (sub_req_port[2]),
    .req_slot          (sub_req_slot[2]),
    .req_qos           (sub_req_qos[2]),
    .req_wbeat         (sub_req_wbeat[2]),
    .req_wdata         (sub_req_wdata[2]),
    .req_wstrb         (sub_req_wstrb[2]),
    .ret_rd_issue      (sub_ret_rd_issue[2]),
    .ret_rd_rank       (sub_ret_rd_rank[2]),
    .ret_rd_port       (sub_ret_rd_port[2]),
    .ret_rd_slot       (sub_ret_rd_slot[2]),
    .ret_wr_free       (sub_ret_wr_free[2]),
    .ret_wr_free_rank  (sub_ret_wr_free_rank[2]),
    .ret_wr_merge      (sub_ret_wr_merge[2]),
    .ret_wr_merge_rank (sub_ret_wr_merge_rank[2]),
    .ret_ready         (sub_ret_ready[2]),
    .ret_idle          (sub_ret_idle[2]),
    .reg_valid         (reg_valid[2]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (sub_reg_ready[2]),
    .reg_rdata         (sub_reg_rdata[2]),
    .ref_due           (ref_due[2]),
    .dfi_address       (sub_dfi_address[2]),
    .dfi_cs_n          (sub_dfi_cs_n[2]),
    .dfi_wrdata_en     (sub_dfi_wrdata_en[2]),
    .dfi_wrdata        (sub_dfi_wrdata[2]),
    .dfi_wrdata_mask   (sub_dfi_wrdata_mask[2]),
    .dfi_rddata_en     (sub_dfi_rddata_en[2]),
    .dfi_rddata_handle (sub_dfi_rddata_handle[2]),
    .dfi_init_complete (sub_dfi_init_complete[2]),
    .scan_in           (subchannel_chain[2]),
    .scan_out          (subchannel_chain[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .mbist_run         (sub_mbist_run[2]),
    .mbist_done        (sub_mbist_done[2]),
    .mbist_fail        (sub_mbist_fail[2])
  );

  return_stage u_return_stage2 (
    .clk               (clk),
    .rst_n             (return_rst_n[2]),
    .sub_rd_issue      (sub_ret_rd_issue[2]),
    .sub_rd_rank       (sub_ret_rd_rank[2]),
    .sub_rd_port       (sub_ret_rd_port[2]),
    .sub_rd_slot       (sub_ret_rd_slot[2]),
    .sub_wr_free       (sub_ret_wr_free[2]),
    .sub_wr_free_rank  (sub_ret_wr_free_rank[2]),
    .sub_wr_merge      (sub_ret_wr_merge[2]),
    .sub_wr_merge_rank (sub_ret_wr_merge_rank[2]),
    .sub_ready         (sub_ret_ready[2]),
    .sub_idle          (sub_ret_idle[2]),
    .sub_reg_ready     (sub_reg_ready[2]),
    .sub_reg_rdata     (sub_reg_rdata[2]),
    .sub_mbist_done    (sub_mbist_done[2]),
    .sub_mbist_fail    (sub_mbist_fail[2]),
    .rd_issue          (ret_rd_issue[2]),
    .rd_rank           (ret_rd_rank[2]),
    .rd_port           (ret_rd_port[2]),
    .rd_slot           (ret_rd_slot[2]),
    .wr_free           (ret_wr_free[2]),
    .wr_free_rank      (ret_wr_free_rank[2]),
    .wr_merge          (ret_wr_merge[2]),
    .wr_merge_rank     (ret_wr_merge_rank[2]),
    .ready             (ret_ready[2]),
    .idle              (ret_idle[2]),
    .reg_ready         (reg_ready[2]),
    .reg_rdata         (reg_rdata[2]),
    .mbist_done        (subchannel_mbist_done[2]),
    .mbist_fail        (subchannel_mbist_fail[2])
  );

  dfi_port u_dfi_port2 (
    .clk               (clk),
    .rst_n             (dfi_rst_n[2]),
    .sub_address       (sub_dfi_address[2]),
    .sub_cs_n          (sub_dfi_cs_n[2]),
    .sub_wrdata_en     (sub_dfi_wrdata_en[2]),
    .sub_wrdata        (sub_dfi_wrdata[2]),
    .sub_wrdata_mask   (sub_dfi_wrdata_mask[2]),
    .sub_rddata_en     (sub_dfi_rddata_en[2]),
    .sub_rddata_handle (sub_dfi_rddata_handle[2]),
    .sub_init_complete (sub_dfi_init_complete[2]),
    .dfi_address       (dfi2_address),
    .dfi_cs_n          (dfi2_cs_n),
    .dfi_wrdata_en     (dfi2_wrdata_en),
    .dfi_wrdata        (dfi2_wrdata),
    .dfi_wrdata_mask   (dfi2_wrdata_mask),
    .dfi_rddata_en     (dfi2_rddata_en),
    .dfi_rddata_handle (dfi2_rddata_handle),
    .dfi_init_complete (dfi2_init_complete)
  );

  // Subchannel 3
  subchannel_scheduler u_subchannel3 (
    .clk               (clk),
    .rst_n             (subchannel_rst_n[3]),
    .req_valid         (sub_req_valid[3]),
    .req_write         (sub_req_write[3]),
    .req_rank          (sub_req_rank[3]),
    .req_bank_group    (sub_req_bank_group[3]),
    .req_bank          (sub_req_bank[3]),
    .req_row           (sub_req_row[3]),
    .req_column        (sub_req_column[3]),
    .req_port          (sub_req_port[3]),
    .req_slot          (sub_req_slot[3]),
    .req_qos           (sub_req_qos[3]),
    .req_wbeat         (sub_req_wbeat[3]),
    .req_wdata         (sub_req_wdata[3]),
    .req_wstrb         (sub_req_wstrb[3]),
    .ret_rd_issue      (sub_ret_rd_issue[3]),
    .ret_rd_rank       (sub_ret_rd_rank[3]),
    .ret_rd_port       (sub_ret_rd_port[3]),
    .ret_rd_slot       (sub_ret_rd_slot[3]),
    .ret_wr_free       (sub_ret_wr_free[3]),
    .ret_wr_free_rank  (sub_ret_wr_free_rank[3]),
    .ret_wr_merge      (sub_ret_wr_merge[3]),
    .ret_wr_merge_rank (sub_ret_wr_merge_rank[3]),
    .ret_ready         (sub_ret_ready[3]),
    .ret_idle          (sub_ret_idle[3]),
    .reg_valid         (reg_valid[3]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (sub_reg_ready[3]),
    .reg_rdata         (sub_reg_rdata[3]),
    .ref_due           (ref_due[3]),
    .dfi_address       (sub_dfi_address[3]),
    .dfi_cs_n          (sub_dfi_cs_n[3]),
    .dfi_wrdata_en     (sub_dfi_wrdata_en[3]),
    .dfi_wrdata        (sub_dfi_wrdata[3]),
    .dfi_wrdata_mask   (sub_dfi_wrdata_mask[3]),
    .dfi_rddata_en     (sub_dfi_rddata_en[3]),
    .dfi_rddata_handle (sub_dfi_rddata_handle[3]),
    .dfi_init_complete (sub_dfi_init_complete[3]),
    .scan_in           (subchannel_chain[3]),
    .scan_out          (subchannel_chain[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .mbist_run         (sub_mbist_run[3]),
    .mbist_done        (sub_mbist_done[3]),
    .mbist_fail        (sub_mbist_fail[3])
  );

  return_stage u_return_stage3 (
    .clk               (clk),
    .rst_n             (return_rst_n[3]),
    .sub_rd_issue      (sub_ret_rd_issue[3]),
    .sub_rd_rank       (sub_ret_rd_rank[3]),
    .sub_rd_port       (sub_ret_rd_port[3]),
    .sub_rd_slot       (sub_ret_rd_slot[3]),
    .sub_wr_free       (sub_ret_wr_free[3]),
    .sub_wr_free_rank  (sub_ret_wr_free_rank[3]),
    .sub_wr_merge      (sub_ret_wr_merge[3]),
    .sub_wr_merge_rank (sub_ret_wr_merge_rank[3]),
    .sub_ready         (sub_ret_ready[3]),
    .sub_idle          (sub_ret_idle[3]),
    .sub_reg_ready     (sub_reg_ready[3]),
    .sub_reg_rdata     (sub_reg_rdata[3]),
    .sub_mbist_done    (sub_mbist_done[3]),
    .sub_mbist_fail    (sub_mbist_fail[3]),
    .rd_issue          (ret_rd_issue[3]),
    .rd_rank           (ret_rd_rank[3]),
    .rd_port           (ret_rd_port[3]),
    .rd_slot           (ret_rd_slot[3]),
    .wr_free           (ret_wr_free[3]),
    .wr_free_rank      (ret_wr_free_rank[3]),
    .wr_merge          (ret_wr_merge[3]),
    .wr_merge_rank     (ret_wr_merge_rank[3]),
    .ready             (ret_ready[3]),
    .idle              (ret_idle[3]),
    .reg_ready         (reg_ready[3]),
    .reg_rdata         (reg_rdata[3]),
    .mbist_done        (subchannel_mbist_done[3]),
    .mbist_fail        (subchannel_mbist_fail[3])
  );

  dfi_port u_dfi_port3 (
    .clk               (clk),
    .rst_n             (dfi_rst_n[3]),
    .sub_address       (sub_dfi_address[3]),
    .sub_cs_n          (sub_dfi_cs_n[3]),
    .sub_wrdata_en     (sub_dfi_wrdata_en[3]),
    .sub_wrdata        (sub_dfi_wrdata[3]),
    .sub_wrdata_mask   (sub_dfi_wrdata_mask[3]),
    .sub_rddata_en     (sub_dfi_rddata_en[3]),
    .sub_rddata_handle (sub_dfi_rddata_handle[3]),
    .sub_init_complete (sub_dfi_init_complete[3]),
    .dfi_address       (dfi3_address),
    .dfi_cs_n          (dfi3_cs_n),
    .dfi_wrdata_en     (dfi3_wrdata_en),
    .dfi_wrdata        (dfi3_wrdata),
    .dfi_wrdata_mask   (dfi3_wrdata_mask),
    .dfi_rddata_en     (dfi3_rddata_en),
    .dfi_rddata_handle (dfi3_rddata_handle),
    .dfi_init_complete (dfi3_init_complete)
  );

endmodule
