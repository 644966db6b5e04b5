// Drives one mesh request channel from its queue in bench_pkg
`timescale 1ns/1ps

module mesh_requester
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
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

  initial begin
    req_valid = 0;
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
    presenting = req_valid && !(req_ready === 1'b1);
    if (!presenting) begin
      if (mesh_pending[PORT].size() > 0 && mesh_pending[PORT][0].not_before <= cycle + 1) begin
        request = mesh_pending[PORT].pop_front();
        req_valid <= 1;
        req_write <= request.write;
        req_addr <= request.address;
        req_source <= request.source;
        req_tag <= request.tag;
        req_qos <= request.qos;
        req_wdata <= request.write ? request.data : '0;
        req_wstrb <= request.write ? request.strobe : '0;
      end else begin
        req_valid <= 0;
      end
    end
  end

endmodule
