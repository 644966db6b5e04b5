// Types shared by the subchannel scheduler's units
package subchannel_pkg;

  // Entries in each of the read and write queues, which the top's credits count
  localparam int QUEUE_DEPTH = 16;

  // Timing parameters, in clk cycles
  typedef struct packed {
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [6:0]  t_ras;
    logic [4:0]  t_rtp;
    logic [6:0]  t_wrpre;
    logic [3:0]  t_ccd_s;
    logic [3:0]  t_ccd_l;
    logic [3:0]  t_rrd_s;
    logic [3:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [4:0]  t_rtw;
    logic [3:0]  t_rank;
    logic [9:0]  t_rfc;
    logic [8:0]  t_rfcsb;
    logic [4:0]  rl;
    logic [4:0]  wl;
    logic [7:0]  raaimt;
    logic [7:0]  raammt;
    logic [5:0]  wr_high;
    logic [5:0]  wr_low;
    logic [3:0]  urgent_qos;
    logic [11:0] age_limit;
  } timing_t;

  // Request as the partition enqueues it
  typedef struct packed {
    logic        write;
    logic        rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    logic [5:0]  column;
    logic        port;
    logic [7:0]  slot;
    logic [3:0]  qos;
  } request_t;

  typedef enum logic [3:0] {
    CMD_NONE  = 4'd0,
    CMD_ACT   = 4'd1,
    CMD_RD    = 4'd2,
    CMD_WR    = 4'd3,
    CMD_PREPB = 4'd4,
    CMD_PREAB = 4'd5,
    CMD_REFAB = 4'd6,
    CMD_REFSB = 4'd7,
    CMD_RFMSB = 4'd8
  } command_kind_t;

  // Picked command, registered by the picker
  typedef struct packed {
    command_kind_t kind;
    logic          rank;
    logic [2:0]    bank_group;
    logic [1:0]    bank;
    logic [17:0]   row;
    logic [5:0]    column;
    logic          auto_precharge;
    logic          port;
    logic [7:0]    slot;
    logic [5:0]    line;
  } command_t;

endpackage
