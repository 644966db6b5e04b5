// March C- memory test for one or more macros of equal depth, run in parallel.
// The elements are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up,
// one operation a cycle, so a single-port macro never sees a read and a write
// together. With MASKED_PASS a masked write of all ones under 0xAAAA_AAAA_AAAA_AAAA
// and a read of that pattern follow. Each macro's read data is compared in the
// cycle after its read, and done and the sticky fail bits hold until run falls.
module memory_bist #(
  parameter int MACROS      = 4,
  parameter int ADDR_BITS   = 7,
  parameter bit MASKED_PASS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  output logic                   done,
  output logic [MACROS-1:0]      fail,

  output logic                   bist_active,
  output logic                   bist_wr_en,
  output logic [ADDR_BITS-1:0]   bist_wr_addr,
  output logic [63:0]            bist_wr_data,
  output logic [63:0]            bist_wr_mask,
  output logic                   bist_rd_en,
  output logic [ADDR_BITS-1:0]   bist_rd_addr,
  input  logic [MACROS*64-1:0]   rd_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_DONE
  } state_t;

  // March elements, in order
  localparam logic [2:0] ELEMENT_W0_UP    = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP  = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP  = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DN  = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DN  = 3'd4;
  localparam logic [2:0] ELEMENT_R0_UP    = 3'd5;
  localparam logic [2:0] ELEMENT_MASK_W   = 3'd6;
  localparam logic [2:0] ELEMENT_MASK_R   = 3'd7;
  localparam logic [2:0] ELEMENT_LAST     = MASKED_PASS ? ELEMENT_MASK_R : ELEMENT_R0_UP;

  state_t               state;
  logic [2:0]           element;
  logic                 second_operation;
  logic [ADDR_BITS-1:0] address;
  logic                 compare_valid;

  // Current operation
  logic element_two_operations;
  logic element_downward;
  logic next_element_downward;
  logic operation_read;
  logic operation_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic operation_masked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic element_finished;
  logic last_address;

  assign element_two_operations = (element >= ELEMENT_R0W1_UP) && (element <= ELEMENT_R1W0_DN);
  assign element_downward = (element == ELEMENT_R0W1_DN) || (element == ELEMENT_R1W0_DN);
  assign next_element_downward = (element == ELEMENT_R1W0_UP) || (element == ELEMENT_R0W1_DN);
  assign last_address = element_downward ? (address == '0) : (address == '1);
  assign element_finished = last_address && (second_operation || !element_two_operations);

  always_comb begin
    operation_read = 1'b0;
    operation_value = 1'b0;
    operation_masked = 1'b0;
    case (element)
      ELEMENT_W0_UP: operation_value = 1'b0;
      ELEMENT_R0W1_UP,
      ELEMENT_R0W1_DN: begin
        operation_read = !second_operation;
        operation_value = second_operation;
      end
      ELEMENT_R1W0_UP,
      ELEMENT_R1W0_DN: begin
        operation_read = !second_operation;
        operation_value = !second_operation;
      end
      ELEMENT_R0_UP: operation_read = 1'b1;
      ELEMENT_MASK_W: begin
        operation_value = 1'b1;
        operation_masked = 1'b1;
      end
      default: begin
        operation_read = 1'b1;
        operation_masked = 1'b1;
      end
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      state <= STATE_IDLE;
      element <= ELEMENT_W0_UP;
      second_operation <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        STATE_IDLE: state <= STATE_MARCH;
        STATE_MARCH: begin
          if (element_two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (element_finished) begin
              if (element == ELEMENT_LAST) begin
                state <= STATE_FLUSH;
              end
              element <= element + 3'd1;
              address <= next_element_downward ? '1 : '0;
            end else if (element_downward) begin
              address <= address - ADDR_BITS'(1);
            end else begin
              address <= address + ADDR_BITS'(1);
            end
          end
        end
        STATE_FLUSH: begin
          if (!bist_rd_en && !compare_valid) begin
            state <= STATE_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // Macro access registers
  // Data is solid and the masked pass writes only the odd bits, so one flop
  // drives every data bit and one more the even mask bits. The same flops give
  // the expected value of a read.
  logic [ADDR_BITS-1:0] access_address;
  logic                 access_value;
  logic                 access_masked;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      bist_active <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
      access_address <= '0;
      access_value <= 1'b0;
    end else begin
      bist_active <= (state == STATE_MARCH) || (state == STATE_FLUSH);
      bist_wr_en <= (state == STATE_MARCH) && !operation_read;
      bist_rd_en <= (state == STATE_MARCH) && operation_read;
      access_address <= address;
      access_value <= operation_value;
    end
  end

  if (MASKED_PASS) begin : g_masked
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        access_masked <= 1'b0;
      end else begin
        access_masked <= operation_masked;
      end
    end
  end else begin : g_solid
    assign access_masked = 1'b0;
  end

  assign bist_wr_addr = access_address;
  assign bist_rd_addr = access_address;
  assign bist_wr_data = {64{access_value}};
  assign bist_wr_mask = {32{1'b1, !access_masked}};

  // Expected read data, one cycle behind the read
  logic expect_value;
  logic expect_masked;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      compare_valid <= 1'b0;
      expect_value <= 1'b0;
      expect_masked <= 1'b0;
    end else begin
      compare_valid <= bist_rd_en;
      expect_value <= access_value;
      expect_masked <= access_masked;
    end
  end

  // Compare and result
  logic [63:0] expected_word;

  assign expected_word = expect_masked ? {32{2'b10}} : {64{expect_value}};

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (compare_valid && rd_data[64*m +: 64] != expected_word) begin
          fail[m] <= 1'b1;
        end
      end
      if (state == STATE_DONE) begin
        done <= 1'b1;
      end
    end
  end

endmodule
