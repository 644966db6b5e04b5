// Resets, port enable and the memory BIST sequence.
// A BIST request from CONTROL[0] or the mbist_start pin first closes the mesh
// ports and waits until every accepted request has been served and answered and
// the subchannels are idle. The test then runs on the four subchannels' macros
// and on the two tracker macros at once, and its result is held until the request
// falls, after which the ports open again.
module test_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  output logic         core_rst_n,
  output logic         apb_rst_n,

  input  logic         mbist_start,
  input  logic         mbist_request,

  input  logic [3:0]   subchannel_ready,
  input  logic [3:0]   subchannel_idle,
  input  logic         traffic_idle,
  output logic         all_ready,
  output logic         accept_enable,
  output logic         quiesced,

  output logic [3:0]   mbist_run,
  input  logic [3:0]   subchannel_mbist_done,
  input  logic [15:0]  subchannel_mbist_fail,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [17:0]  mbist_fail_map,

  output logic [1:0]       tracker_bist_active,
  output logic [1:0]       tracker_bist_ce,
  output logic [1:0]       tracker_bist_we,
  output logic [1:0][7:0]  tracker_bist_addr,
  output logic [1:0][63:0] tracker_bist_wr_data,
  input  logic [1:0][63:0] tracker_rd_data
);

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Local reset stage
  // The synchronizer's output gates the mesh handshake pins, so its own load
  // is kept small and this unit's flops take a registered copy.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= core_rst_n;
  end

  // BIST request
  logic start_synced;
  logic request;

  sync_2ff #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .data_in  (mbist_start),
    .data_out (start_synced)
  );

  assign request = start_synced | mbist_request;

  // Tracker BIST engines
  // The two tracker macros stand at opposite ends of the north strip, so each
  // has an engine of its own that can be placed beside it.
  logic       engine_run;
  logic [1:0] engine_done;
  logic [1:0] engine_fail;

  for (genvar tracker = 0; tracker < 2; tracker++) begin : g_tracker_bist
    logic        wr_en;
    logic [7:0]  wr_addr;
    // Solid backgrounds only, so the mask is never used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] wr_mask;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        rd_en;
    logic [7:0]  rd_addr;

    memory_bist #(
      .MACROS      (1),
      .ADDR_BITS   (8),
      .MASKED_PASS (0)
    ) u_engine (
      .clk          (clk),
      .rst_n        (local_rst_n),
      .run          (engine_run),
      .done         (engine_done[tracker]),
      .fail         (engine_fail[tracker]),
      .bist_active  (tracker_bist_active[tracker]),
      .bist_wr_en   (wr_en),
      .bist_wr_addr (wr_addr),
      .bist_wr_data (tracker_bist_wr_data[tracker]),
      .bist_wr_mask (wr_mask),
      .bist_rd_en   (rd_en),
      .bist_rd_addr (rd_addr),
      .rd_data      (tracker_rd_data[tracker])
    );

    // The tracker macros have a single port, and the engine never reads and
    // writes in one cycle
    assign tracker_bist_ce[tracker] = wr_en | rd_en;
    assign tracker_bist_we[tracker] = wr_en;
    assign tracker_bist_addr[tracker] = wr_en ? wr_addr : rd_addr;
  end

  // Drain check
  // Idle must hold for two cycles, so that the last commands have passed the
  // DFI output registers.
  logic drained_now;
  logic drained_once;
  logic drained;

  assign drained_now = traffic_idle & (subchannel_idle == 4'hF);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drained_once <= 1'b0;
      drained <= 1'b0;
    end else begin
      drained_once <= drained_now;
      drained <= drained_now & drained_once;
    end
  end

  // Sequence
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_DONE,
    BIST_RELEASE
  } bist_state_t;

  bist_state_t bist_state;
  logic        all_done;
  logic        any_done;

  assign all_done = (engine_done == 2'b11) & (subchannel_mbist_done == 4'hF);
  assign any_done = (engine_done != 2'b00) | (subchannel_mbist_done != 4'h0) | (tracker_bist_active != 2'b00);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_state <= BIST_IDLE;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (request && all_ready) begin
            bist_state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (!request) begin
            bist_state <= BIST_RELEASE;
          end else if (drained) begin
            bist_state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (!request) begin
            bist_state <= BIST_RELEASE;
          end else if (all_done) begin
            bist_state <= BIST_DONE;
          end
        end
        BIST_DONE: begin
          if (!request) begin
            bist_state <= BIST_RELEASE;
          end
        end
        default: begin
          if (!any_done) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      all_ready <= 1'b0;
      accept_enable <= 1'b0;
      quiesced <= 1'b0;
      engine_run <= 1'b0;
      mbist_run <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_fail_map <= '0;
    end else begin
      all_ready <= subchannel_ready == 4'hF;
      accept_enable <= (bist_state == BIST_IDLE) & ~request & all_ready;
      quiesced <= (bist_state == BIST_RUN) | (bist_state == BIST_DONE);
      engine_run <= bist_state == BIST_RUN || bist_state == BIST_DONE;
      mbist_run <= {4{bist_state == BIST_RUN || bist_state == BIST_DONE}};
      mbist_done <= bist_state == BIST_DONE;
      if (bist_state == BIST_DONE) begin
        mbist_fail_map <= {engine_fail, subchannel_mbist_fail};
        mbist_fail <= (engine_fail != '0) | (subchannel_mbist_fail != '0);
      end else begin
        mbist_fail_map <= '0;
        mbist_fail <= 1'b0;
      end
    end
  end

endmodule
