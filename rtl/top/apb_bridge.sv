// APB slave on pclk with a four-phase handshake into the clk domain.
// The pclk side holds the access in registers, raises request and waits for
// acknowledge, and the clk side runs the access on the register file and holds
// the answer while acknowledge is high, so address, data and answer are only
// sampled behind a synchronized handshake edge. A synchronizer of rst_n on pclk
// tells the pclk side when the clk domain is in reset, and such accesses end
// with pslverr.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // APB input registers
  logic        psel_sampled;
  logic        penable_sampled;
  logic        pwrite_sampled;
  logic [9:0]  paddr_sampled;
  logic [31:0] pwdata_sampled;

  always_ff @(posedge pclk) begin
    psel_sampled <= apb_psel;
    penable_sampled <= apb_penable;
    pwrite_sampled <= apb_pwrite;
    paddr_sampled <= apb_paddr[11:2];
    pwdata_sampled <= apb_pwdata;
  end

  // Reset state of the clk domain
  logic clk_domain_reset_n;
  logic clk_domain_up;

  reset_sync u_clk_domain_reset_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_domain_reset_n)
  );

  // The synchronizer asserts at any time, so one more flop takes the
  // metastable sample before the state machine sees it
  always_ff @(posedge pclk) begin
    clk_domain_up <= clk_domain_reset_n;
  end

  // Handshake signals
  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // pclk side
  // An access is launched as soon as its setup phase is seen, where address,
  // direction and write data are already valid. The APB inputs are seen one
  // cycle late, so pready always falls in the access phase, and an access
  // stays marked as answered until its penable has been seen low. An access
  // phase that is not answered is launched too, which covers a setup phase
  // that came while the pclk side was still held in reset. An access that
  // finds the clk domain down waits three cycles before it ends with pslverr,
  // because the synchronizer reports the end of a reset up to three edges late.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACKNOWLEDGE,
    APB_WAIT_RELEASE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        pready_reg;
  logic        answered;
  logic [1:0]  down_cycles;
  logic        access_pending;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  assign access_pending = psel_sampled & (~penable_sampled | ~answered) & ~pready_reg;

  // The held access is never reset, so a pclk reset that cuts a request short
  // leaves the clk side with a whole access or none
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && access_pending && clk_domain_up && !acknowledge_synced) begin
      hold_write <= pwrite_sampled;
      hold_address <= paddr_sampled;
      hold_wdata <= pwdata_sampled;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      answered <= 1'b0;
      down_cycles <= '0;
      request <= 1'b0;
      pready_reg <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      pready_reg <= 1'b0;
      if (pready_reg) begin
        answered <= 1'b1;
      end else if (!penable_sampled) begin
        answered <= 1'b0;
      end
      case (apb_state)
        APB_IDLE: begin
          down_cycles <= '0;
          if (access_pending && !clk_domain_up) begin
            down_cycles <= down_cycles + 2'd1;
            if (down_cycles == 2'd3) begin
              pready_reg <= 1'b1;
              apb_prdata <= '0;
              apb_pslverr <= 1'b1;
            end
          end else if (access_pending && !acknowledge_synced) begin
            request <= 1'b1;
            apb_state <= APB_WAIT_ACKNOWLEDGE;
          end
        end
        APB_WAIT_ACKNOWLEDGE: begin
          if (!clk_domain_up) begin
            pready_reg <= 1'b1;
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            apb_state <= APB_WAIT_RELEASE;
          end else if (acknowledge_synced) begin
            pready_reg <= 1'b1;
            apb_prdata <= response_rdata;
            apb_pslverr <= response_error;
            request <= 1'b0;
            apb_state <= APB_WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // pready is ANDed with the synchronizer's output as the last gate before
  // the pin, so no access completes from the moment presetn is asserted. That
  // path from presetn has its own timing exception.
  assign apb_pready = pready_reg & apb_rst_n;

  // clk side
  // A request that falls before its access is done was cut short by a pclk
  // reset. The access still completes, but without an acknowledge, so that
  // the next request is not answered with this one's data.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        withdrawn;

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_synced) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  // The answer is not reset. A clk reset can clear acknowledge a cycle after
  // it rose, before the pclk side has seen the reset, and the pclk side must
  // then still read this access's answer.
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      withdrawn <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            access_valid <= 1'b1;
            withdrawn <= 1'b0;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!request_synced) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            if (withdrawn || !request_synced) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
