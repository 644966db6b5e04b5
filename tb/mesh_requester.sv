// Drives one mesh request channel from its queue in bench_pkg
`timescale 1ns/1ps

module mesh_requester
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         judge,
  input  logic         reset_n,
  input  longint       cycle,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [39:0]  req_addr,
  output logic [7:0]   req_source,
  output logic [11:0]  req_tag,
  output logic [3:0]   req_qos,
  output logic [511:0] req_wdata,
  output logic [63:0]  req_wstrb
);

  logic valid_drive;
  logic valid_flip;

  assign req_valid = valid_drive ^ valid_flip;

  initial begin
    valid_drive = 0;
    valid_flip = 0;
    req_write = 0;
    req_addr = 0;
    req_source = 0;
    req_tag = 0;
    req_qos = 0;
    req_wdata = 0;
    req_wstrb = 0;
  end

  // A request stays on the channel until it is taken
  always @(posedge clk) begin
    mesh_request_t request;
    bit presenting;
    presenting = valid_drive && !(req_ready === 1'b1);
    if (!presenting) begin
      if (mesh_pending[PORT].size() > 0 && mesh_pending[PORT][0].not_before <= cycle + 1) begin
        request = mesh_pending[PORT].pop_front();
        valid_drive <= 1;
        req_write <= request.write;
        req_addr <= request.address;
        req_source <= request.source;
        req_tag <= request.tag;
        req_qos <= request.qos;
        req_wdata <= request.write ? request.data : '0;
        req_wstrb <= request.write ? request.strobe : '0;
      end else begin
        valid_drive <= 0;
      end
    end
  end

  // req_ready must not follow req_valid within the cycle: flip valid at mid-cycle
  // and put it back before the next edge
  always @(negedge clk) begin
    logic ready_before;
    if (judge && reset_n === 1'b1 && !$isunknown(req_ready)) begin
      ready_before = req_ready;
      valid_flip = 1;
      #0.05;
      if (req_ready !== ready_before && reset_n === 1'b1)
        fail($sformatf("port %0d: req_ready went from %b to %b when req_valid changed at cycle %0d", PORT,
                       ready_before, req_ready, cycle));
      valid_flip = 0;
    end
  end

endmodule
