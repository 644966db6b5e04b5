// Shared definitions of the Bannerstone-SCH testbench
`timescale 1ns/1ps

package bench_pkg;

  // Top registers
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL       = 12'h00C;
  localparam logic [11:0] REG_REFRESH_INTERVAL = 12'h010;
  localparam logic [11:0] REG_READS_ACCEPTED   = 12'h014;
  localparam logic [11:0] REG_WRITES_ACCEPTED  = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h5343_4801;

  // Subchannel register offsets
  localparam int SUB_T_RCD      = 'h00;
  localparam int SUB_T_RP       = 'h04;
  localparam int SUB_T_RAS      = 'h08;
  localparam int SUB_T_RTP      = 'h0C;
  localparam int SUB_T_WRPRE    = 'h10;
  localparam int SUB_T_CCD_S    = 'h14;
  localparam int SUB_T_CCD_L    = 'h18;
  localparam int SUB_T_RRD_S    = 'h1C;
  localparam int SUB_T_RRD_L    = 'h20;
  localparam int SUB_T_FAW      = 'h24;
  localparam int SUB_T_WTR_S    = 'h28;
  localparam int SUB_T_WTR_L    = 'h2C;
  localparam int SUB_T_RTW      = 'h30;
  localparam int SUB_T_RANK     = 'h34;
  localparam int SUB_T_RFC      = 'h38;
  localparam int SUB_T_RFCSB    = 'h3C;
  localparam int SUB_RL         = 'h40;
  localparam int SUB_WL         = 'h44;
  localparam int SUB_RAAIMT     = 'h48;
  localparam int SUB_RAAMMT     = 'h4C;
  localparam int SUB_WR_HIGH    = 'h50;
  localparam int SUB_WR_LOW     = 'h54;
  localparam int SUB_URGENT_QOS = 'h58;
  localparam int SUB_AGE_LIMIT  = 'h5C;
  localparam int SUB_READS      = 'h60;
  localparam int SUB_WRITES     = 'h64;
  localparam int SUB_ACTIVATES  = 'h68;
  localparam int SUB_REFRESHES  = 'h6C;
  localparam int SUB_STATUS     = 'h70;

  localparam int SUB_REGISTER_COUNT = 29;

  typedef struct {
    string name;
    int    offset;
    int    width;
    int    reset;
    bit    writable;
  } register_info_t;

  function automatic register_info_t sub_register(int index);
    /*verilator no_inline_task*/
    register_info_t info;
    info.offset = 4 * index;
    info.writable = index < 24;
    case (index)
      0:  begin info.name = "T_RCD";      info.width = 6;  info.reset = 17;   end
      1:  begin info.name = "T_RP";       info.width = 6;  info.reset = 17;   end
      2:  begin info.name = "T_RAS";      info.width = 7;  info.reset = 34;   end
      3:  begin info.name = "T_RTP";      info.width = 5;  info.reset = 8;    end
      4:  begin info.name = "T_WRPRE";    info.width = 7;  info.reset = 51;   end
      5:  begin info.name = "T_CCD_S";    info.width = 4;  info.reset = 2;    end
      6:  begin info.name = "T_CCD_L";    info.width = 4;  info.reset = 6;    end
      7:  begin info.name = "T_RRD_S";    info.width = 4;  info.reset = 2;    end
      8:  begin info.name = "T_RRD_L";    info.width = 4;  info.reset = 6;    end
      9:  begin info.name = "T_FAW";      info.width = 6;  info.reset = 12;   end
      10: begin info.name = "T_WTR_S";    info.width = 6;  info.reset = 22;   end
      11: begin info.name = "T_WTR_L";    info.width = 6;  info.reset = 29;   end
      12: begin info.name = "T_RTW";      info.width = 5;  info.reset = 4;    end
      13: begin info.name = "T_RANK";     info.width = 4;  info.reset = 3;    end
      14: begin info.name = "T_RFC";      info.width = 10; info.reset = 310;  end
      15: begin info.name = "T_RFCSB";    info.width = 9;  info.reset = 137;  end
      16: begin info.name = "RL";         info.width = 5;  info.reset = 15;   end
      17: begin info.name = "WL";         info.width = 5;  info.reset = 14;   end
      18: begin info.name = "RAAIMT";     info.width = 8;  info.reset = 32;   end
      19: begin info.name = "RAAMMT";     info.width = 8;  info.reset = 96;   end
      20: begin info.name = "WR_HIGH";    info.width = 6;  info.reset = 12;   end
      21: begin info.name = "WR_LOW";     info.width = 6;  info.reset = 4;    end
      22: begin info.name = "URGENT_QOS"; info.width = 4;  info.reset = 12;   end
      23: begin info.name = "AGE_LIMIT";  info.width = 12; info.reset = 1024; end
      24: begin info.name = "READS";      info.width = 32; info.reset = 0;    end
      25: begin info.name = "WRITES";     info.width = 32; info.reset = 0;    end
      26: begin info.name = "ACTIVATES";  info.width = 32; info.reset = 0;    end
      27: begin info.name = "REFRESHES";  info.width = 32; info.reset = 0;    end
      default: begin info.name = "STATUS"; info.width = 32; info.reset = 0;   end
    endcase
    return info;
  endfunction

  function automatic logic [11:0] sub_address(int subchannel, int offset);
    return 12'h400 + 12'(subchannel * 'h100) + 12'(offset);
  endfunction

  // DRAM parameters as the subchannel registers hold them
  typedef struct packed {
    logic [15:0] t_rcd;
    logic [15:0] t_rp;
    logic [15:0] t_ras;
    logic [15:0] t_rtp;
    logic [15:0] t_wrpre;
    logic [15:0] t_ccd_s;
    logic [15:0] t_ccd_l;
    logic [15:0] t_rrd_s;
    logic [15:0] t_rrd_l;
    logic [15:0] t_faw;
    logic [15:0] t_wtr_s;
    logic [15:0] t_wtr_l;
    logic [15:0] t_rtw;
    logic [15:0] t_rank;
    logic [15:0] t_rfc;
    logic [15:0] t_rfcsb;
    logic [15:0] rl;
    logic [15:0] wl;
    logic [15:0] raaimt;
    logic [15:0] raammt;
    logic [15:0] wr_high;
    logic [15:0] wr_low;
    logic [15:0] urgent_qos;
    logic [15:0] age_limit;
  } dram_timing_t;

  function automatic dram_timing_t reset_timing();
    dram_timing_t timing;
    timing.t_rcd   = 17;
    timing.t_rp    = 17;
    timing.t_ras   = 34;
    timing.t_rtp   = 8;
    timing.t_wrpre = 51;
    timing.t_ccd_s = 2;
    timing.t_ccd_l = 6;
    timing.t_rrd_s = 2;
    timing.t_rrd_l = 6;
    timing.t_faw   = 12;
    timing.t_wtr_s = 22;
    timing.t_wtr_l = 29;
    timing.t_rtw   = 4;
    timing.t_rank  = 3;
    timing.t_rfc   = 310;
    timing.t_rfcsb = 137;
    timing.rl      = 15;
    timing.wl      = 14;
    timing.raaimt  = 32;
    timing.raammt  = 96;
    timing.wr_high = 16'(sub_register(20).reset);
    timing.wr_low  = 16'(sub_register(21).reset);
    timing.urgent_qos = 12;
    timing.age_limit  = 1024;
    return timing;
  endfunction

  localparam int RESET_T_REFI = 4096;

  // Start-up after a reset of clk: T_RFC + T_WRPRE, two PREab, then T_RP
  localparam int STARTUP_CYCLES = 310 + 51 + 17;

  // DRAM location of a line
  typedef struct packed {
    logic        rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    logic [5:0]  column;
  } location_t;

  function automatic int line_subchannel(logic [31:0] line);
    return int'(line[1:0] ^ line[15:14]);
  endfunction

  function automatic location_t line_location(logic [31:0] line);
    location_t location;
    location.rank       = line[13];
    location.bank_group = line[4:2] ^ line[18:16];
    location.bank       = line[6:5];
    location.row        = line[31:14];
    location.column     = line[12:7];
    return location;
  endfunction

  function automatic logic [31:0] location_line(int subchannel, location_t location);
    /*verilator no_inline_task*/
    logic [31:0] line;
    line[31:14] = location.row;
    line[13]    = location.rank;
    line[12:7]  = location.column;
    line[6:5]   = location.bank;
    line[4:2]   = location.bank_group ^ location.row[4:2];
    line[1:0]   = 2'(subchannel) ^ location.row[1:0];
    return line;
  endfunction

  function automatic logic [31:0] address_line(logic [39:0] address);
    return address[37:6];
  endfunction

  function automatic logic [39:0] line_address(logic [31:0] line);
    return {2'b00, line, 6'b0};
  endfunction

  // DFI command decode
  typedef enum int {
    CMD_NONE, CMD_ACT, CMD_RD, CMD_WR, CMD_PREPB, CMD_PREAB, CMD_REFAB, CMD_REFSB, CMD_RFMSB, CMD_ILLEGAL
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    logic          rank;
    logic [2:0]    bank_group;
    logic [1:0]    bank;
    logic [17:0]   row;
    logic [5:0]    column;
    logic          auto_precharge;
    string         problem;
  } command_t;

  function automatic string command_name(command_kind_t kind);
    case (kind)
      CMD_NONE:  return "none";
      CMD_ACT:   return "ACT";
      CMD_RD:    return "RD";
      CMD_WR:    return "WR";
      CMD_PREPB: return "PREpb";
      CMD_PREAB: return "PREab";
      CMD_REFAB: return "REFab";
      CMD_REFSB: return "REFsb";
      CMD_RFMSB: return "RFMsb";
      default:   return "illegal";
    endcase
  endfunction

  function automatic command_t decode_command(logic [55:0] address, logic [7:0] cs_n);
    command_t command;
    logic [13:0] phase0;
    logic [13:0] phase1;
    logic        second_half;
    command.kind = CMD_NONE;
    command.rank = 0;
    command.bank_group = 0;
    command.bank = 0;
    command.row = 0;
    command.column = 0;
    command.auto_precharge = 0;
    command.problem = "";
    phase0 = address[13:0];
    phase1 = address[27:14];

    if ($isunknown({address, cs_n})) begin
      command.kind = CMD_ILLEGAL;
      command.problem = "unknown value on the command bus";
      return command;
    end

    // Phases 2 and 3 never carry anything
    if (cs_n[7:4] != 4'hF || address[55:28] != 0) begin
      command.kind = CMD_ILLEGAL;
      command.problem = $sformatf("phase 2 or 3 not idle (cs_n %b, address %h)", cs_n, address);
      return command;
    end
    if (cs_n[3:2] != 2'b11) begin
      command.kind = CMD_ILLEGAL;
      command.problem = $sformatf("chip select asserted in phase 1 (cs_n %b)", cs_n);
      return command;
    end

    if (cs_n[1:0] == 2'b11) begin
      if (address != 0) begin
        command.kind = CMD_ILLEGAL;
        command.problem = $sformatf("address %h without a chip select", address);
      end
      return command;
    end
    if (cs_n[1:0] == 2'b00) begin
      command.kind = CMD_ILLEGAL;
      command.problem = "both ranks selected";
      return command;
    end
    command.rank = cs_n[0];

    second_half = 0;
    case (phase0[4:0])
      5'b00000: begin
        command.kind = CMD_ACT;
        command.bank = phase0[6:5];
        command.bank_group = phase0[9:7];
        command.row = {phase1, phase0[13:10]};
        second_half = 1;
      end
      5'b11101, 5'b01101: begin
        command.kind = phase0[4] ? CMD_RD : CMD_WR;
        command.bank = phase0[6:5];
        command.bank_group = phase0[9:7];
        command.column = phase1[5:0];
        command.auto_precharge = !phase1[10];
        second_half = 1;
        if (phase0[13:10] != 0 || phase1[9:6] != 0 || phase1[13:11] != 0)
          command.problem = "unnamed bits set in a column command";
      end
      5'b11011: begin
        if (phase0[10]) begin
          command.kind = CMD_PREAB;
          if (phase0[9:5] != 0 || phase0[13:11] != 0)
            command.problem = "unnamed bits set in PREab";
        end else begin
          command.kind = CMD_PREPB;
          command.bank = phase0[6:5];
          command.bank_group = phase0[9:7];
          if (phase0[13:11] != 0)
            command.problem = "unnamed bits set in PREpb";
        end
      end
      5'b10011: begin
        if (phase0[10]) begin
          command.kind = CMD_REFAB;
          if (phase0[9:5] != 0 || phase0[13:11] != 0)
            command.problem = "unnamed bits set in REFab";
        end else begin
          command.kind = CMD_REFSB;
          command.bank = phase0[6:5];
          if (phase0[9:7] != 0 || phase0[13:11] != 0)
            command.problem = "unnamed bits set in REFsb";
        end
      end
      5'b10111: begin
        command.kind = CMD_RFMSB;
        command.bank = phase0[6:5];
        if (phase0[13:7] != 0)
          command.problem = "unnamed bits set in RFMsb";
      end
      default: begin
        command.kind = CMD_ILLEGAL;
        command.problem = $sformatf("unknown opcode %b", phase0[4:0]);
      end
    endcase
    if (!second_half && phase1 != 0)
      command.problem = $sformatf("%s with a second half %h", command_name(command.kind), phase1);
    return command;
  endfunction

  function automatic bit is_column(command_kind_t kind);
    return kind == CMD_RD || kind == CMD_WR;
  endfunction

  // Read burst seen by a DRAM model, with the line as DRAM held it at the RD
  typedef struct {
    int          subchannel;
    location_t   location;
    logic [8:0]  handle;
    logic [511:0] data;
    logic [63:0] written;
    longint      command_cycle;
    longint      burst_cycle;
  } read_event_t;

  read_event_t read_events[$];

  // WR seen by a DRAM model, with the bank's open row
  typedef struct {
    int        subchannel;
    location_t location;
    longint    command_cycle;
  } write_event_t;

  write_event_t write_events[$];

  // Requests waiting for the mesh requesters
  typedef struct {
    logic         write;
    logic [39:0]  address;
    logic [7:0]   source;
    logic [11:0]  tag;
    logic [3:0]   qos;
    logic [511:0] data;
    logic [63:0]  strobe;
    longint       not_before;
  } mesh_request_t;

  mesh_request_t mesh_pending [2][$];

  // Accepted requests handed to the DRAM models' checks of the pick order
  typedef struct {
    int         port;
    bit         write;
    location_t  location;
    logic [3:0] qos;
    longint     accepted;
  } arrival_t;

  arrival_t arrivals [4][$];
  bit       order_tracking [4];
  bit       order_checking [4];

  // Error count and report
  int error_count;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Deterministic random numbers, the same in every simulator
  longint unsigned random_state;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    /*verilator unroll_disable*/
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = random32();
    return data;
  endfunction

  function automatic logic [511:0] strobe_mask(logic [63:0] strobe);
    logic [511:0] mask;
    for (int byte_index = 0; byte_index < 64; byte_index++)
      mask[8*byte_index +: 8] = {8{strobe[byte_index]}};
    return mask;
  endfunction

endpackage
