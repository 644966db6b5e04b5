// Request router from the two mesh ports to the four subchannels.
// Each port offers a read from the head of its ingress and a write header from
// its write queue, and each subchannel takes at most one header a cycle, the
// higher QoS first and the ports in turn on a tie. A request goes only with a
// credit for its queue and while its rank holds fewer than three quarters of
// that queue. The register stage toward each subchannel, for headers and both
// write beats, is here too.
module subchannel_router #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [1:0]         read_valid,
  input  logic [1:0]         read_ready,
  input  logic [1:0][1:0]    read_subchannel,
  input  logic [1:0]         read_rank,
  input  logic [1:0][2:0]    read_bank_group,
  input  logic [1:0][1:0]    read_bank,
  input  logic [1:0][17:0]   read_row,
  input  logic [1:0][5:0]    read_column,
  input  logic [1:0][3:0]    read_qos,
  input  logic [1:0][7:0]    read_slot,
  output logic [1:0]         read_grant,

  input  logic [1:0]         write_valid,
  input  logic [1:0]         write_room,
  input  logic [1:0][1:0]    write_subchannel,
  input  logic [1:0]         write_rank,
  input  logic [1:0][2:0]    write_bank_group,
  input  logic [1:0][1:0]    write_bank,
  input  logic [1:0][17:0]   write_row,
  input  logic [1:0][5:0]    write_column,
  input  logic [1:0][3:0]    write_qos,
  input  logic [1:0][7:0]    write_source,
  input  logic [1:0][11:0]   write_tag,
  output logic [1:0]         write_grant,
  input  logic [1:0][255:0]  beat_data,
  input  logic [1:0][31:0]   beat_strobe,

  output logic [1:0]         ack_valid,
  output logic [1:0][7:0]    ack_source,
  output logic [1:0][11:0]   ack_tag,

  output logic [3:0]         req_valid,
  output logic [3:0]         req_write,
  output logic [3:0]         req_rank,
  output logic [3:0][2:0]    req_bank_group,
  output logic [3:0][1:0]    req_bank,
  output logic [3:0][17:0]   req_row,
  output logic [3:0][5:0]    req_column,
  output logic [3:0]         req_port,
  output logic [3:0][7:0]    req_slot,
  output logic [3:0][3:0]    req_qos,
  output logic [3:0]         req_wbeat,
  output logic [3:0][255:0]  req_wdata,
  output logic [3:0][31:0]   req_wstrb,

  input  logic [3:0]         ret_rd_issue,
  input  logic [3:0]         ret_rd_rank,
  input  logic [3:0]         ret_wr_free,
  input  logic [3:0]         ret_wr_free_rank,
  input  logic [3:0]         ret_wr_merge,
  input  logic [3:0]         ret_wr_merge_rank,

  output logic               idle
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RANK_CAP = QUEUE_DEPTH * 3 / 4;

  // Second beats
  // A port that passed a write header sends the line's second beat to the same
  // subchannel in the next cycle, and that subchannel takes no write header then.
  logic [1:0]      second_beat;
  logic [1:0][1:0] second_target;

  logic [3:0][1:0] read_grant_by;
  logic [3:0][1:0] write_grant_by;
  logic [3:0]      busy;

  for (genvar subchannel = 0; subchannel < 4; subchannel++) begin : g_subchannel

    // Queue occupancy by rank
    logic [1:0][COUNT_BITS-1:0] read_count;
    logic [1:0][COUNT_BITS-1:0] write_count;
    logic                       read_credit;
    logic                       write_credit;
    logic [1:0]                 read_rank_open;
    logic [1:0]                 write_rank_open;

    assign read_credit = (read_count[0] + read_count[1]) < COUNT_BITS'(QUEUE_DEPTH);
    assign write_credit = (write_count[0] + write_count[1]) < COUNT_BITS'(QUEUE_DEPTH);
    assign read_rank_open[0] = read_count[0] < COUNT_BITS'(RANK_CAP);
    assign read_rank_open[1] = read_count[1] < COUNT_BITS'(RANK_CAP);
    assign write_rank_open[0] = write_count[0] < COUNT_BITS'(RANK_CAP);
    assign write_rank_open[1] = write_count[1] < COUNT_BITS'(RANK_CAP);

    // Candidates of each port
    logic       beat_arrives;
    logic [1:0] read_eligible;
    logic [1:0] write_eligible;
    logic [1:0] use_write;
    logic [1:0] offers;
    logic [1:0][3:0] offer_qos;

    assign beat_arrives = (second_beat[0] & (second_target[0] == 2'(subchannel))) | (second_beat[1] & (second_target[1] == 2'(subchannel)));

    for (genvar port = 0; port < 2; port++) begin : g_port
      assign read_eligible[port] = read_valid[port] & read_ready[port] & (read_subchannel[port] == 2'(subchannel)) & read_credit & read_rank_open[read_rank[port]];
      assign write_eligible[port] = write_valid[port] & write_room[port] & (write_subchannel[port] == 2'(subchannel)) & ~beat_arrives & write_credit & write_rank_open[write_rank[port]];
      assign use_write[port] = write_eligible[port] & (~read_eligible[port] | (write_qos[port] > read_qos[port]));
      assign offers[port] = read_eligible[port] | write_eligible[port];
      assign offer_qos[port] = use_write[port] ? write_qos[port] : read_qos[port];
    end

    // Port choice
    logic favor_port1;
    logic tie;
    logic pick_port1;
    logic pick_port0;
    logic granted;
    logic granted_write;

    assign tie = offers[0] & offers[1] & (offer_qos[0] == offer_qos[1]);
    assign pick_port1 = offers[1] & (~offers[0] | (offer_qos[1] > offer_qos[0]) | (tie & favor_port1));
    assign pick_port0 = offers[0] & ~pick_port1;
    assign granted = pick_port0 | pick_port1;
    assign granted_write = pick_port1 ? use_write[1] : use_write[0];

    assign read_grant_by[subchannel][0] = pick_port0 & ~use_write[0];
    assign read_grant_by[subchannel][1] = pick_port1 & ~use_write[1];
    assign write_grant_by[subchannel][0] = pick_port0 & use_write[0];
    assign write_grant_by[subchannel][1] = pick_port1 & use_write[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        favor_port1 <= 1'b0;
      end else if (tie) begin
        favor_port1 <= pick_port0;
      end
    end

    // Occupancy update
    // The returns are applied first, so the late grant only selects between
    // a count and its successor.
    for (genvar rank = 0; rank < 2; rank++) begin : g_rank
      logic                  read_added;
      logic                  read_issued;
      logic                  write_added;
      logic                  write_freed;
      logic                  write_merged;
      logic [COUNT_BITS-1:0] read_base;
      logic [COUNT_BITS-1:0] write_base;

      assign read_added = (read_grant_by[subchannel][0] & (read_rank[0] == 1'(rank))) | (read_grant_by[subchannel][1] & (read_rank[1] == 1'(rank)));
      assign write_added = (write_grant_by[subchannel][0] & (write_rank[0] == 1'(rank))) | (write_grant_by[subchannel][1] & (write_rank[1] == 1'(rank)));
      assign read_issued = ret_rd_issue[subchannel] & (ret_rd_rank[subchannel] == 1'(rank));
      assign write_freed = ret_wr_free[subchannel] & (ret_wr_free_rank[subchannel] == 1'(rank));
      assign write_merged = ret_wr_merge[subchannel] & (ret_wr_merge_rank[subchannel] == 1'(rank));
      assign read_base = read_count[rank] - COUNT_BITS'(read_issued);
      assign write_base = write_count[rank] - COUNT_BITS'(write_freed) - COUNT_BITS'(write_merged);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_count[rank] <= '0;
          write_count[rank] <= '0;
        end else begin
          read_count[rank] <= read_added ? (read_base + COUNT_BITS'(1)) : read_base;
          write_count[rank] <= write_added ? (write_base + COUNT_BITS'(1)) : write_base;
        end
      end
    end

    // Header register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[subchannel] <= 1'b0;
        req_wbeat[subchannel] <= 1'b0;
      end else begin
        req_valid[subchannel] <= granted;
        req_wbeat[subchannel] <= beat_arrives;
      end
    end

    always_ff @(posedge clk) begin
      req_write[subchannel] <= granted_write;
      req_port[subchannel] <= pick_port1;
      if (granted_write) begin
        req_rank[subchannel] <= write_rank[pick_port1];
        req_bank_group[subchannel] <= write_bank_group[pick_port1];
        req_bank[subchannel] <= write_bank[pick_port1];
        req_row[subchannel] <= write_row[pick_port1];
        req_column[subchannel] <= write_column[pick_port1];
        req_qos[subchannel] <= write_qos[pick_port1];
        req_slot[subchannel] <= 8'd0;
      end else begin
        req_rank[subchannel] <= read_rank[pick_port1];
        req_bank_group[subchannel] <= read_bank_group[pick_port1];
        req_bank[subchannel] <= read_bank[pick_port1];
        req_row[subchannel] <= read_row[pick_port1];
        req_column[subchannel] <= read_column[pick_port1];
        req_qos[subchannel] <= read_qos[pick_port1];
        req_slot[subchannel] <= read_slot[pick_port1];
      end
    end

    // Write data register
    // The gate opens whenever a write header of either port targets this
    // subchannel, before the grant is known, or a second beat is due.
    logic data_enable;
    logic data_clk;
    logic data_port;

    assign data_enable = (write_valid[0] & (write_subchannel[0] == 2'(subchannel))) | (write_valid[1] & (write_subchannel[1] == 2'(subchannel))) | beat_arrives;
    assign data_port = (granted & granted_write) ? pick_port1 : (second_beat[1] & (second_target[1] == 2'(subchannel)));

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    logic [255:0] data_stored;
    logic [31:0]  strobe_stored;

    always_ff @(posedge data_clk) begin
      data_stored <= beat_data[data_port];
      strobe_stored <= beat_strobe[data_port];
    end

    assign req_wdata[subchannel] = data_stored;
    assign req_wstrb[subchannel] = strobe_stored;

    assign busy[subchannel] = (read_count != '0) | (write_count != '0) | req_valid[subchannel] | req_wbeat[subchannel];
  end

  // Grants back to the ports
  for (genvar port = 0; port < 2; port++) begin : g_grant
    assign read_grant[port] = read_grant_by[0][port] | read_grant_by[1][port] | read_grant_by[2][port] | read_grant_by[3][port];
    assign write_grant[port] = write_grant_by[0][port] | write_grant_by[1][port] | write_grant_by[2][port] | write_grant_by[3][port];
  end

  // Second beat and acknowledgement registers
  // A write is acknowledged in the cycle where its header reaches the subchannel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= '0;
    end else begin
      second_beat <= write_grant;
    end
  end

  assign ack_valid = second_beat;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      second_target[port] <= write_subchannel[port];
      ack_source[port] <= write_source[port];
      ack_tag[port] <= write_tag[port];
    end
  end

  assign idle = (busy == '0) & (second_beat == '0);

endmodule
