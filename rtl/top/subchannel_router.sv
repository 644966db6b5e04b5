// Request router from the two mesh ports to the four subchannels.
// Each port offers a read from the head of its ingress and a write header from
// its write queue, and each subchannel takes at most one header a cycle, the
// higher QoS first and the ports in turn on a tie. A request goes only with a
// credit for its queue and while its rank holds fewer than three quarters of
// that queue. Each port's headers and write beat are registered as they are
// offered, and registered one-hot grants steer them to the subchannels, so the
// grant itself reaches only a few flip-flops.
module subchannel_router #(
  parameter int QUEUE_DEPTH = subchannel_pkg::QUEUE_DEPTH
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

  // Copies of each subchannel's beat select, one for each quarter of the bus
  localparam int DATA_SLICES = 4;
  localparam int SLICE_BITS = 256 / DATA_SLICES;
  localparam int STROBE_BITS = 32 / DATA_SLICES;

  typedef struct packed {
    logic        rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    logic [5:0]  column;
    logic [3:0]  qos;
    logic [7:0]  slot;
  } header_t;

  // Second beats
  // A port that passed a write header sends the line's second beat to the same
  // subchannel in the next cycle, and that subchannel takes no write header then.
  logic [1:0] second_beat;

  logic [3:0][1:0] read_grant_by;
  logic [3:0][1:0] write_grant_by;
  logic [3:0]      busy;

  // QoS order
  // The QoS values do not depend on the subchannel, so every pair of offers is
  // compared once, ahead of the eligibility, which then only selects a result.
  // A pair is indexed by {port 0 offers its write, port 1 offers its write}.
  logic [1:0] write_first;
  logic [3:0] port1_above;
  logic [3:0] ports_level;

  for (genvar port = 0; port < 2; port++) begin : g_write_first
    assign write_first[port] = write_qos[port] > read_qos[port];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [3:0] qos0;
    logic [3:0] qos1;

    assign qos0 = (pair >= 2) ? write_qos[0] : read_qos[0];
    assign qos1 = (pair % 2 == 1) ? write_qos[1] : read_qos[1];
    assign port1_above[pair] = qos1 > qos0;
    assign ports_level[pair] = qos1 == qos0;
  end

  // Header candidates
  // Both headers of each port are registered every cycle, whatever the grant.
  header_t [1:0] read_header;
  header_t [1:0] write_header;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      read_header[port].rank <= read_rank[port];
      read_header[port].bank_group <= read_bank_group[port];
      read_header[port].bank <= read_bank[port];
      read_header[port].row <= read_row[port];
      read_header[port].column <= read_column[port];
      read_header[port].qos <= read_qos[port];
      read_header[port].slot <= read_slot[port];
      write_header[port].rank <= write_rank[port];
      write_header[port].bank_group <= write_bank_group[port];
      write_header[port].bank <= write_bank[port];
      write_header[port].row <= write_row[port];
      write_header[port].column <= write_column[port];
      write_header[port].qos <= write_qos[port];
      write_header[port].slot <= 8'd0;
    end
  end

  // Write beats
  // A port's beat register loads whenever the port offers a write header or
  // sends a second beat, before any grant is known.
  logic [1:0][255:0] beat_stored;
  logic [1:0][31:0]  strobe_stored;

  for (genvar port = 0; port < 2; port++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data;
    logic [31:0]  strobe;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (write_valid[port] | second_beat[port]),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= beat_data[port];
      strobe <= beat_strobe[port];
    end

    assign beat_stored[port] = data;
    assign strobe_stored[port] = strobe;
  end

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
    // A second beat arrives where a write header went in the last cycle, which
    // the registered write grants tell directly.
    logic [1:0] write_taken;
    logic       beat_arrives;
    logic [1:0] read_eligible;
    logic [1:0] write_eligible;
    logic [1:0] use_write;
    logic [1:0] offers;

    assign beat_arrives = write_taken[0] | write_taken[1];

    for (genvar port = 0; port < 2; port++) begin : g_port
      assign read_eligible[port] = read_valid[port] & read_ready[port] & (read_subchannel[port] == 2'(subchannel)) & read_credit & read_rank_open[read_rank[port]];
      assign write_eligible[port] = write_valid[port] & write_room[port] & (write_subchannel[port] == 2'(subchannel)) & ~beat_arrives & write_credit & write_rank_open[write_rank[port]];
      assign use_write[port] = write_eligible[port] & (~read_eligible[port] | write_first[port]);
      assign offers[port] = read_eligible[port] | write_eligible[port];
    end

    // Port choice
    logic favor_port1;
    logic tie;
    logic pick_port1;
    logic pick_port0;
    logic granted;
    logic granted_write;

    assign tie = offers[0] & offers[1] & ports_level[{use_write[0], use_write[1]}];
    assign pick_port1 = offers[1] & (~offers[0] | port1_above[{use_write[0], use_write[1]}] | (tie & favor_port1));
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

    // Registered grants
    logic [1:0]                  read_taken;
    logic [DATA_SLICES-1:0][1:0] data_from;
    logic [1:0]                  data_next;

    for (genvar port = 0; port < 2; port++) begin : g_data_next
      assign data_next[port] = write_grant_by[subchannel][port] | write_taken[port];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[subchannel] <= 1'b0;
        req_wbeat[subchannel] <= 1'b0;
        read_taken <= '0;
        write_taken <= '0;
        data_from <= '0;
      end else begin
        req_valid[subchannel] <= granted;
        req_wbeat[subchannel] <= beat_arrives;
        read_taken <= read_grant_by[subchannel];
        write_taken <= write_grant_by[subchannel];
        data_from <= {DATA_SLICES{data_next}};
      end
    end

    always_ff @(posedge clk) begin
      req_write[subchannel] <= granted_write;
      req_port[subchannel] <= pick_port1;
    end

    // Header to the subchannel
    header_t header;

    assign header = header_t'(({$bits(header_t){read_taken[0]}} & read_header[0]) | ({$bits(header_t){read_taken[1]}} & read_header[1]) | ({$bits(header_t){write_taken[0]}} & write_header[0]) | ({$bits(header_t){write_taken[1]}} & write_header[1]));
    assign req_rank[subchannel] = header.rank;
    assign req_bank_group[subchannel] = header.bank_group;
    assign req_bank[subchannel] = header.bank;
    assign req_row[subchannel] = header.row;
    assign req_column[subchannel] = header.column;
    assign req_qos[subchannel] = header.qos;
    assign req_slot[subchannel] = header.slot;

    // Write data to the subchannel
    for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : g_slice
      assign req_wdata[subchannel][SLICE_BITS*slice +: SLICE_BITS] = ({SLICE_BITS{data_from[slice][0]}} & beat_stored[0][SLICE_BITS*slice +: SLICE_BITS]) | ({SLICE_BITS{data_from[slice][1]}} & beat_stored[1][SLICE_BITS*slice +: SLICE_BITS]);
      assign req_wstrb[subchannel][STROBE_BITS*slice +: STROBE_BITS] = ({STROBE_BITS{data_from[slice][0]}} & strobe_stored[0][STROBE_BITS*slice +: STROBE_BITS]) | ({STROBE_BITS{data_from[slice][1]}} & strobe_stored[1][STROBE_BITS*slice +: STROBE_BITS]);
    end

    assign busy[subchannel] = (read_count != '0) | (write_count != '0) | req_valid[subchannel] | req_wbeat[subchannel];
  end

  // Grants back to the ports
  for (genvar port = 0; port < 2; port++) begin : g_grant
    assign read_grant[port] = read_grant_by[0][port] | read_grant_by[1][port] | read_grant_by[2][port] | read_grant_by[3][port];
    assign write_grant[port] = write_grant_by[0][port] | write_grant_by[1][port] | write_grant_by[2][port] | write_grant_by[3][port];
  end

  // Second beat and acknowledgement registers
  // A write is acknowledged in the cycle where its header reaches the
  // subchannel. The acknowledgement has its own copy of the grant register,
  // since it goes to the response units, away from the router.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= '0;
      ack_valid <= '0;
    end else begin
      second_beat <= write_grant;
      ack_valid <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      ack_source[port] <= write_source[port];
      ack_tag[port] <= write_tag[port];
    end
  end

  assign idle = (busy == '0) & (second_beat == '0);

endmodule
