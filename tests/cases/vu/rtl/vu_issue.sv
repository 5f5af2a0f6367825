module vu_issue
  import vu_pkg::*;
#(
  parameter int LANES = 8,
  localparam int COMMAND_WIDTH = 36 + LANES,
  localparam int REQUEST_WIDTH = 1 + ADDRESS_WIDTH + LANES,
  localparam int LANE_BITS = ceil_log2(LANES)
) (
  input  logic                     clk,
  input  logic                     clear_n,
  input  logic                     running,
  input  logic                     link_live,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [COMMAND_WIDTH-1:0] cmd_word,
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [31:0]              rsp_data,
  output logic                     rsp_error,

  output logic                     sram_enable,
  output logic                     sram_read,
  output logic [LANES-1:0]         sram_write,
  output logic [7:0]               sram_address,
  output logic                     capture_a,
  output logic                     capture_b,
  output logic                     capture_c,
  output logic                     b_from_value,
  output logic [15:0]              value,
  output logic                     write_load,
  output logic [1:0]               write_source,
  output logic [LANES-1:0]         mask,
  output logic [LANE_BITS-1:0]     slide_amount,
  input  logic [LANES*32-1:0]      elements,
  input  logic [31:0]              sum,

  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [REQUEST_WIDTH-1:0] request_data,
  output logic                     store_valid,
  input  logic                     store_ready,
  input  logic                     load_valid,
  input  logic                     load_more,
  output logic                     load_ready
);

  localparam int SUM_STEP = 3 + LANE_BITS;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_A = 2'd1;
  localparam logic [1:0] TAG_B = 2'd2;
  localparam logic [1:0] TAG_C = 2'd3;

  typedef enum logic [2:0] {IDLE, EXECUTE, LOAD, STORE, RESPOND} state_t;

  state_t state;
  logic [2:0] step, issued, received;
  logic issue_done;
  logic [3:0] opcode;
  logic [7:0] register_d, register_a;
  logic [2:0] last_beat;
  logic [1:0] tag, tag_delayed;
  logic beat_ready, taken, port_took;

  logic next_read, next_write, finish, finish_error, push;
  logic [7:0] next_address;
  logic [1:0] next_tag;
  logic [31:0] result, lane_word;

  // The issue logic sees a core reset only through clear_n, two or three edges after it asserts, so the ports close
  // at once on the asynchronous reset. In those edges the sequencer can start the command on offer although the port
  // did not take it; port_took keeps that command from writing a register.
  assign taken = cmd_valid && clear_n && state == IDLE;
  assign cmd_ready = running && clear_n && state == IDLE;
  assign rsp_valid = running && state == RESPOND;
  assign b_from_value = opcode == OP_MACI;
  assign slide_amount = value[LANE_BITS-1:0];
  assign lane_word = elements[value[LANE_BITS-1:0]*32 +: 32];

  // memory requests
  assign request_data = {state == STORE, value + ADDRESS_WIDTH'(issued), mask};
  assign push = state == STORE && step == 3'd3 && request_ready && store_ready;
  assign store_valid = push;
  assign load_ready = state == LOAD && beat_ready;

  // step decode
  always_comb begin
    next_read = 1'b0;
    next_write = 1'b0;
    next_address = register_d;
    next_tag = TAG_NONE;
    write_load = 1'b0;
    write_source = SOURCE_MAC;
    finish = 1'b0;
    finish_error = 1'b0;
    result = 32'd0;
    request_valid = push;

    case (state)
      EXECUTE: begin
        case (opcode)
          OP_MAC, OP_MACI: begin
            case (step)
              3'd0: begin
                next_read = 1'b1;
                next_address = register_a;
                next_tag = TAG_A;
              end
              3'd1: begin
                next_read = opcode == OP_MAC;
                next_address = value[7:0];
                next_tag = TAG_B;
              end
              3'd2: begin
                next_read = 1'b1;
                next_tag = TAG_C;
              end
              3'd6: begin
                write_load = 1'b1;
                next_write = 1'b1;
                finish = 1'b1;
              end
              default: ;
            endcase
          end

          OP_MOVI: begin
            write_load = 1'b1;
            write_source = SOURCE_VALUE;
            next_write = 1'b1;
            finish = 1'b1;
          end

          default: begin
            if (step == 3'd0) begin
              next_read = 1'b1;
              next_address = register_a;
              next_tag = TAG_A;
            end
            if (opcode == OP_SLIDE && step == 3'd3) begin
              write_load = 1'b1;
              write_source = SOURCE_SLIDE;
              next_write = 1'b1;
              finish = 1'b1;
            end
            if (opcode == OP_READ && step == 3'd3) begin
              result = lane_word;
              finish = 1'b1;
            end
            if (opcode == OP_SUM && step == 3'(SUM_STEP)) begin
              result = sum;
              finish = 1'b1;
            end
          end
        endcase
      end

      LOAD: begin
        request_valid = !issue_done;
        result = {29'd0, received};
        next_address = register_d + 8'(received);
        if (beat_ready) begin
          write_load = 1'b1;
          write_source = SOURCE_LOAD;
          next_write = 1'b1;
          result = {28'd0, {1'b0, received} + 4'd1};
        end
        // the last beat was taken before the link fell, so the load is complete
        if (beat_ready && received == last_beat) begin
          finish = 1'b1;
        end else if (!link_live) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end

      STORE: begin
        result = {29'd0, issued};
        if (step == 3'd0) begin
          next_read = 1'b1;
          next_address = register_a + 8'(issued);
          next_tag = TAG_A;
        end
        if (!link_live) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
        if (push && issued == last_beat) begin
          finish = 1'b1;
          result = {28'd0, {1'b0, last_beat} + 4'd1};
        end
      end

      default: ;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      state <= IDLE;
      step <= '0;
      issued <= '0;
      received <= '0;
      issue_done <= 1'b0;
      opcode <= '0;
      register_d <= '0;
      register_a <= '0;
      value <= '0;
      mask <= '0;
      last_beat <= '0;
      rsp_data <= '0;
      rsp_error <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          issued <= '0;
          received <= '0;
          issue_done <= 1'b0;
          if (taken) begin
            {opcode, register_d, register_a, value, mask} <= cmd_word;
            last_beat <= cmd_word[COMMAND_WIDTH-1 -: 4] == OP_LOAD ? cmd_word[LANES+16 +: 3]
                                                                : cmd_word[LANES+24 +: 3];
            if (cmd_word[COMMAND_WIDTH-1]) begin
              state <= RESPOND;
              rsp_data <= '0;
              rsp_error <= 1'b1;
            end else if (cmd_word[COMMAND_WIDTH-1 -: 4] == OP_LOAD) begin
              state <= LOAD;
            end else if (cmd_word[COMMAND_WIDTH-1 -: 4] == OP_STORE) begin
              state <= STORE;
            end else begin
              state <= EXECUTE;
            end
          end
        end

        EXECUTE: step <= step + 3'd1;

        LOAD: begin
          if (request_valid && request_ready) begin
            issued <= issued + 3'd1;
            if (issued == last_beat) issue_done <= 1'b1;
          end
          if (write_load) received <= received + 3'd1;
        end

        STORE: begin
          if (push) begin
            step <= '0;
            issued <= issued + 3'd1;
          end else if (step != 3'd3) begin
            step <= step + 3'd1;
          end
        end

        default: if (rsp_ready) state <= IDLE;
      endcase

      if (finish) begin
        state <= RESPOND;
        rsp_data <= result;
        rsp_error <= finish_error;
      end

      // A beat is written in the cycle after it was seen at the head of the load FIFO, because the FIFO's
      // valid follows pointers that a reset clears between edges.
      beat_ready <= state == LOAD && !finish && (beat_ready ? load_more : load_valid);
    end
  end

  // whether the port took the command that the sequencer runs, recorded at the edge that starts it. cmd_ready
  // falls between edges, so this one flop samples it, and it gates only the register file's write enables, never
  // its address.
  always_ff @(posedge clk) begin
    if (!clear_n) port_took <= 1'b0;
    else if (state == IDLE) port_took <= cmd_valid && cmd_ready;
  end

  // register file controls
  // The register file has no reset, so its pins and every flop behind them are cleared by clear_n and change
  // only at clock edges. A reset that asserted between edges would otherwise change the address of a write
  // already under way.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sram_enable <= 1'b0;
      sram_read <= 1'b0;
      sram_write <= '0;
    end else begin
      sram_enable <= next_read || (next_write && port_took);
      sram_read <= next_read;
      sram_write <= next_write && port_took ? mask : '0;
    end
    sram_address <= next_address;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      tag <= TAG_NONE;
      tag_delayed <= TAG_NONE;
    end else begin
      tag <= next_tag;
      tag_delayed <= tag;
    end
  end

  // data leaves the register file one cycle after the access
  assign capture_a = tag_delayed == TAG_A;
  assign capture_b = tag_delayed == TAG_B;
  assign capture_c = tag_delayed == TAG_C;

endmodule
