// Input registers for requests, write beats and register accesses, on the free clock
module request_ingress
  import subchannel_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           req_valid,
  input  logic           req_write,
  input  logic           req_rank,
  input  logic [2:0]     req_bank_group,
  input  logic [1:0]     req_bank,
  input  logic [17:0]    req_row,
  input  logic [5:0]     req_column,
  input  logic           req_port,
  input  logic [7:0]     req_slot,
  input  logic [3:0]     req_qos,
  input  logic           req_wbeat,
  input  logic [255:0]   req_wdata,
  input  logic [31:0]    req_wstrb,

  input  logic           reg_valid,
  input  logic           reg_write,
  input  logic [5:0]     reg_addr,
  input  logic [31:0]    reg_wdata,

  output logic           enq_valid,
  output request_t       enq_request,
  output logic           beat_valid,
  output logic           beat_index,
  output logic [255:0]   beat_data,
  output logic [31:0]    beat_strobe,

  output logic           access_valid,
  output logic           access_write,
  output logic [5:0]     access_addr,
  output logic [31:0]    access_wdata,

  output logic           wake
);

  logic beat_arriving;

  assign beat_arriving = (req_valid & req_write) | req_wbeat;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      enq_valid <= req_valid;
      beat_valid <= beat_arriving;
      beat_index <= req_wbeat;
      access_valid <= reg_valid;
    end
  end

  // Request header
  always_ff @(posedge clk) begin
    if (req_valid) begin
      enq_request.write <= req_write;
      enq_request.rank <= req_rank;
      enq_request.bank_group <= req_bank_group;
      enq_request.bank <= req_bank;
      enq_request.row <= req_row;
      enq_request.column <= req_column;
      enq_request.port <= req_port;
      enq_request.slot <= req_slot;
      enq_request.qos <= req_qos;
    end
  end

  // Write beat
  always_ff @(posedge clk) begin
    if (beat_arriving) begin
      beat_data <= req_wdata;
      beat_strobe <= req_wstrb;
    end
  end

  // Register access
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  assign wake = enq_valid | beat_valid | access_valid;

endmodule
