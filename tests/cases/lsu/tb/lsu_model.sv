`timescale 1ns / 1ps

module lsu_model #(
  parameter int LANES = 8,
  parameter int ADDRESS_WIDTH = 32,
  parameter int DATA_WIDTH = 64,
  parameter int LOAD_DEPTH = 32,
  parameter int STORE_DEPTH = 16,
  parameter int TAGS = 16,
  parameter int FIFO_DEPTH_LOG2 = 2,
  // 3 stands for a first synchronizer flop that resolves one cycle late
  parameter int MEM_REQUEST_FLOPS = 2,
  localparam int OFFSET_BITS = $clog2(DATA_WIDTH / 8),
  localparam int WORD_BITS = ADDRESS_WIDTH - OFFSET_BITS,
  localparam int WORD_BYTES = DATA_WIDTH / 8,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                       clk_vu,
  input  logic                       rst_vu_n,
  input  logic                       clk_mem,
  input  logic                       rst_mem_n,

  input  logic                       vu_req_valid,
  output logic                       vu_req_ready,
  input  logic                       vu_req_write,
  input  logic                       vu_req_indexed,
  input  logic [ADDRESS_WIDTH-1:0]   vu_req_addr,
  input  logic [31:0]                vu_req_stride,
  input  logic [32*LANES-1:0]        vu_req_index,
  input  logic [LANES-1:0]           vu_req_mask,
  input  logic [32*LANES-1:0]        vu_req_data,
  output logic                       vu_load_valid,
  input  logic                       vu_load_ready,
  output logic [32*LANES-1:0]        vu_load_data,
  output logic [LANES-1:0]           vu_load_fault,
  output logic                       vu_store_fault,

  output logic                       mem_req_valid,
  input  logic                       mem_req_ready,
  output logic                       mem_req_write,
  output logic [WORD_BITS-1:0]       mem_req_addr,
  output logic [WORD_BYTES-1:0]      mem_req_mask,
  output logic [DATA_WIDTH-1:0]      mem_req_data,
  output logic [TAG_BITS-1:0]        mem_req_tag,
  input  logic                       mem_rsp_valid,
  output logic                       mem_rsp_ready,
  input  logic [TAG_BITS-1:0]        mem_rsp_tag,
  input  logic [DATA_WIDTH-1:0]      mem_rsp_data,
  output logic                       mem_rsp_error
);

  localparam int LOAD_BITS = $clog2(LOAD_DEPTH);
  localparam int STORE_BITS = $clog2(STORE_DEPTH);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int FIFO_SLOTS = 2 ** FIFO_DEPTH_LOG2;

  typedef enum logic [2:0] {PENDING, WAIT, READY, SENT, DONE} load_state_t;

  typedef struct packed {
    logic                   write;
    logic [WORD_BITS-1:0]   word;
    logic [OFFSET_BITS-1:0] offset;
    logic [31:0]            data;
    logic [LOAD_BITS-1:0]   index;
  } request_t;

  typedef struct packed {
    logic [LOAD_BITS-1:0]  index;
    logic [DATA_WIDTH-1:0] data;
  } response_t;

  // crossing FIFOs, without the pointer latency of the real ones; each is cleared by its writer while the writer
  // is not live
  request_t request_fifo[$];
  response_t response_fifo[$];

  // resets and link
  logic [2:0] vu_sync, mem_sync;
  logic vu_running, mem_running;
  logic vu_request, mem_request, vu_ack, mem_ack, vu_ack_fell, mem_ack_fell;
  logic [MEM_REQUEST_FLOPS-1:0] mem_request_at_vu;
  logic [1:0] vu_request_at_mem;
  logic [3:0] mem_ack_at_vu, vu_ack_at_mem;
  logic vu_live, mem_live;

  always_ff @(posedge clk_vu or negedge rst_vu_n)
    if (!rst_vu_n) vu_sync <= '0;
    else vu_sync <= {vu_sync[1:0], 1'b1};

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_sync <= '0;
    else mem_sync <= {mem_sync[1:0], 1'b1};

  // a third flop after each synchronizer, so that no ready output rises before the third edge
  assign vu_running = vu_sync[2];
  assign mem_running = mem_sync[2];

  always_ff @(posedge clk_vu or negedge rst_vu_n) begin
    if (!rst_vu_n) begin
      vu_request <= 1'b1;
      vu_ack <= 1'b0;
      vu_ack_fell <= 1'b0;
      mem_request_at_vu <= '0;
      mem_ack_at_vu <= '0;
    end else begin
      mem_request_at_vu <= {mem_request_at_vu[MEM_REQUEST_FLOPS-2:0], mem_request};
      mem_ack_at_vu <= {mem_ack_at_vu[2:0], mem_ack};
      if (mem_ack_at_vu[3]) vu_request <= 1'b0;
      if (!vu_request && !mem_ack_at_vu[3]) vu_ack_fell <= 1'b1;
      vu_ack <= mem_request_at_vu[MEM_REQUEST_FLOPS-1];
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mem_request <= 1'b1;
      mem_ack <= 1'b0;
      mem_ack_fell <= 1'b0;
      vu_request_at_mem <= '0;
      vu_ack_at_mem <= '0;
    end else begin
      vu_request_at_mem <= {vu_request_at_mem[0], vu_request};
      vu_ack_at_mem <= {vu_ack_at_mem[2:0], vu_ack};
      if (vu_ack_at_mem[3]) mem_request <= 1'b0;
      if (!mem_request && !vu_ack_at_mem[3]) mem_ack_fell <= 1'b1;
      mem_ack <= vu_request_at_mem[1];
    end
  end

  // ignore the other side's acknowledge once that of the own request has fallen, because a reset of the other side
  // in mid-handshake acknowledges the same request again
  assign vu_live = vu_running && !vu_request && !vu_ack && !mem_request_at_vu[MEM_REQUEST_FLOPS-1] &&
                   (vu_ack_fell || !mem_ack_at_vu[3]);
  assign mem_live = mem_running && !mem_request && !mem_ack && !vu_request_at_mem[1] &&
                    (mem_ack_fell || !vu_ack_at_mem[3]);

  // queues
  logic [WORD_BITS-1:0] load_word [LOAD_DEPTH];
  logic [OFFSET_BITS-1:0] load_offset [LOAD_DEPTH];
  logic [31:0] load_data [LOAD_DEPTH];
  logic load_fault [LOAD_DEPTH];
  load_state_t load_state [LOAD_DEPTH];
  logic [STORE_BITS-1:0] load_wait [LOAD_DEPTH];
  logic row_withdrawn [LOAD_DEPTH / LANES];
  logic [LOAD_BITS:0] load_tail, load_send, load_head;

  logic [WORD_BITS-1:0] store_word [STORE_DEPTH];
  logic [OFFSET_BITS-1:0] store_offset [STORE_DEPTH];
  logic [31:0] store_data [STORE_DEPTH];
  logic store_valid [STORE_DEPTH];
  logic [LOAD_BITS:0] store_mark [STORE_DEPTH];
  logic store_older_done [STORE_DEPTH];
  logic [STORE_BITS:0] store_tail, store_head, store_count;
  logic [LOAD_BITS:0] load_count;

  assign store_count = store_tail - store_head;
  assign load_count = load_tail - load_head;

  // address generation
  logic [LANE_BITS-1:0] lane;
  logic [ADDRESS_WIDTH-1:0] running_address, lane_address;
  logic request_is_load, withdrawing, turn_store;
  logic lane_crossing, lane_accessed, lane_go;

  always_comb begin
    lane_address = vu_req_indexed ? vu_req_addr + vu_req_index[32*lane +: 32]
                                  : (lane == 0 ? vu_req_addr : running_address);
    lane_crossing = lane_address[OFFSET_BITS-1:0] > OFFSET_BITS'(WORD_BYTES - 4);
    lane_accessed = vu_req_mask[lane] && !lane_crossing;
    lane_go = vu_running && vu_req_valid && !withdrawing &&
              (vu_req_write ? !lane_accessed || store_count != STORE_DEPTH : load_count != LOAD_DEPTH);
    vu_req_ready = lane_go && lane == LANE_BITS'(LANES - 1);
  end

  function automatic logic overlaps(input logic [WORD_BITS-1:0] word_a, input logic [OFFSET_BITS-1:0] offset_a,
                                    input logic [WORD_BITS-1:0] word_b, input logic [OFFSET_BITS-1:0] offset_b);
    return word_a == word_b && (offset_a > offset_b ? offset_a - offset_b : offset_b - offset_a) < 4;
  endfunction

  // delivery
  logic [LOAD_BITS:0] head_row_fill, head_row_sent;
  logic head_row_done;

  always_comb begin
    head_row_fill = load_count;
    head_row_sent = load_send - load_head;
    head_row_done = head_row_fill >= LANES && head_row_sent >= LANES;
    for (int k = 0; k < LANES; k++) begin
      if (load_state[LOAD_BITS'(load_head) + LOAD_BITS'(k)] != DONE) head_row_done = 1'b0;
      vu_load_data[32*k +: 32] = load_data[LOAD_BITS'(load_head) + LOAD_BITS'(k)];
      vu_load_fault[k] = load_fault[LOAD_BITS'(load_head) + LOAD_BITS'(k)];
    end
    vu_load_valid = vu_running && head_row_done && !row_withdrawn[load_head[LOAD_BITS-1:LANE_BITS]];
  end

  always_ff @(posedge clk_vu or negedge rst_vu_n) begin
    logic [LOAD_BITS-1:0] send_entry, entry;
    logic [STORE_BITS-1:0] head_entry, store_entry, youngest;
    logic load_candidate, store_candidate, push_load, push_store, found, full_overlap;
    response_t response;

    if (!rst_vu_n) begin
      load_tail <= '0;
      load_send <= '0;
      load_head <= '0;
      store_tail <= '0;
      store_head <= '0;
      lane <= '0;
      withdrawing <= 1'b0;
      request_is_load <= 1'b0;
      turn_store <= 1'b0;
      vu_store_fault <= 1'b0;
      for (int k = 0; k < LOAD_DEPTH; k++) begin
        load_state[k] <= DONE;
        load_fault[k] <= 1'b0;
      end
      for (int k = 0; k < LOAD_DEPTH / LANES; k++) row_withdrawn[k] <= 1'b0;
      for (int k = 0; k < STORE_DEPTH; k++) store_valid[k] <= 1'b0;
      request_fifo.delete();
    end else begin
      vu_store_fault <= 1'b0;

      // link down
      if (!vu_live) begin
        request_fifo.delete();
        for (int k = 0; k < LOAD_DEPTH; k++)
          if (load_state[k] == SENT) begin
            load_state[k] <= DONE;
            load_fault[k] <= 1'b1;
          end
      end

      // responses
      if (vu_live && response_fifo.size() != 0) begin
        response = response_fifo.pop_front();
        if (load_state[response.index] == SENT) begin
          load_state[response.index] <= DONE;
          load_data[response.index] <= 32'(response.data >> (8 * load_offset[response.index]));
        end
      end

      // send logic
      send_entry = load_send[LOAD_BITS-1:0];
      head_entry = store_head[STORE_BITS-1:0];
      load_candidate = load_send != load_tail && load_state[send_entry] == READY;
      store_candidate = store_head != store_tail && store_older_done[head_entry];
      push_load = vu_live && request_fifo.size() < FIFO_SLOTS && load_candidate && !(store_candidate && turn_store);
      push_store = vu_live && request_fifo.size() < FIFO_SLOTS && store_candidate && !push_load;
      if (load_send != load_tail && load_state[send_entry] == DONE) load_send <= load_send + 1'b1;
      if (push_load || push_store) begin
        if (push_load) begin
          request_fifo.push_back('{write: 1'b0, word: load_word[send_entry], offset: load_offset[send_entry],
                                   data: '0, index: send_entry});
          load_state[send_entry] <= SENT;
          load_send <= load_send + 1'b1;
          turn_store <= 1'b1;
        end else begin
          request_fifo.push_back('{write: 1'b1, word: store_word[head_entry], offset: store_offset[head_entry],
                                   data: store_data[head_entry], index: '0});
          store_valid[head_entry] <= 1'b0;
          store_head <= store_head + 1'b1;
          turn_store <= 1'b0;
          for (int k = 0; k < LOAD_DEPTH; k++)
            if (load_state[k] == WAIT && load_wait[k] == head_entry) load_state[k] <= READY;
        end
      end
      for (int k = 0; k < STORE_DEPTH; k++)
        if (store_valid[k] && store_mark[k] == load_send) store_older_done[k] <= 1'b1;

      // address generation
      if (withdrawing) begin
        entry = load_tail[LOAD_BITS-1:0];
        if (load_count != LOAD_DEPTH) begin
          load_state[entry] <= DONE;
          load_fault[entry] <= 1'b0;
          load_tail <= load_tail + 1'b1;
          lane <= lane + 1'b1;
          if (lane == LANE_BITS'(LANES - 1)) withdrawing <= 1'b0;
        end
      end else if (lane != 0 && !vu_req_valid) begin
        if (request_is_load) begin
          withdrawing <= 1'b1;
          row_withdrawn[load_tail[LOAD_BITS-1:LANE_BITS]] <= 1'b1;
        end else begin
          lane <= '0;
        end
      end else if (lane_go) begin
        lane <= lane + 1'b1;
        running_address <= lane_address + vu_req_stride;
        request_is_load <= !vu_req_write;
        if (vu_req_write) begin
          if (lane_accessed) begin
            store_entry = store_tail[STORE_BITS-1:0];
            store_word[store_entry] <= lane_address[ADDRESS_WIDTH-1:OFFSET_BITS];
            store_offset[store_entry] <= lane_address[OFFSET_BITS-1:0];
            store_data[store_entry] <= vu_req_data[32*lane +: 32];
            store_valid[store_entry] <= 1'b1;
            store_mark[store_entry] <= load_tail;
            store_older_done[store_entry] <= load_send == load_tail;
            store_tail <= store_tail + 1'b1;
          end
          if (vu_req_mask[lane] && lane_crossing) vu_store_fault <= 1'b1;
        end else begin
          entry = load_tail[LOAD_BITS-1:0];
          load_word[entry] <= lane_address[ADDRESS_WIDTH-1:OFFSET_BITS];
          load_offset[entry] <= lane_address[OFFSET_BITS-1:0];
          load_fault[entry] <= vu_req_mask[lane] && lane_crossing;
          load_tail <= load_tail + 1'b1;
          if (!lane_accessed) begin
            load_state[entry] <= DONE;
          end else begin
            // resolved at once in G, which is the decision that S and R must reproduce; the store leaving at this
            // edge is left out because the wake-up for it happens at the same edge
            found = 1'b0;
            full_overlap = 1'b0;
            youngest = '0;
            for (int k = 0; k < STORE_DEPTH; k++) begin
              logic [STORE_BITS-1:0] index;
              index = STORE_BITS'(store_head) + STORE_BITS'(k);
              if (k < int'(store_count))
                if (store_valid[index] && !(push_store && index == head_entry) &&
                    overlaps(store_word[index], store_offset[index], lane_address[ADDRESS_WIDTH-1:OFFSET_BITS],
                             lane_address[OFFSET_BITS-1:0])) begin
                  found = 1'b1;
                  youngest = index;
                  full_overlap = store_offset[index] == lane_address[OFFSET_BITS-1:0];
                end
            end
            if (found && full_overlap) begin
              load_state[entry] <= DONE;
              load_data[entry] <= store_data[youngest];
            end else if (found) begin
              load_state[entry] <= WAIT;
              load_wait[entry] <= youngest;
            end else begin
              load_state[entry] <= READY;
            end
          end
        end
      end

      // rows
      if (head_row_done && (row_withdrawn[load_head[LOAD_BITS-1:LANE_BITS]] || vu_load_ready)) begin
        row_withdrawn[load_head[LOAD_BITS-1:LANE_BITS]] <= 1'b0;
        load_head <= load_head + (LOAD_BITS + 1)'(LANES);
        for (int k = 0; k < LANES; k++) load_state[LOAD_BITS'(load_head) + LOAD_BITS'(k)] <= PENDING;
      end
    end
  end

  // memory side
  logic tag_busy [TAGS];
  logic tag_stale [TAGS];
  logic [LOAD_BITS-1:0] tag_index [TAGS];
  logic register_valid;

  assign mem_req_valid = mem_running && register_valid;
  assign mem_rsp_ready = mem_running && (response_fifo.size() < FIFO_SLOTS || !mem_live);

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    logic free_found, emptied;
    logic [TAG_BITS-1:0] free_tag;
    request_t head;

    if (!rst_mem_n) begin
      register_valid <= 1'b0;
      mem_rsp_error <= 1'b0;
      for (int k = 0; k < TAGS; k++) begin
        tag_busy[k] <= 1'b0;
        tag_stale[k] <= 1'b0;
      end
      response_fifo.delete();
    end else begin
      mem_rsp_error <= 1'b0;
      if (!mem_live) response_fifo.delete();

      // responses
      if (mem_rsp_valid && mem_rsp_ready) begin
        if (tag_busy[mem_rsp_tag]) begin
          tag_busy[mem_rsp_tag] <= 1'b0;
          if (mem_live) response_fifo.push_back('{index: tag_index[mem_rsp_tag], data: mem_rsp_data});
        end else if (tag_stale[mem_rsp_tag]) begin
          tag_stale[mem_rsp_tag] <= 1'b0;
        end else begin
          mem_rsp_error <= 1'b1;
        end
      end
      if (!mem_live)
        for (int k = 0; k < TAGS; k++)
          if (tag_busy[k] && !(mem_rsp_valid && mem_rsp_ready && mem_rsp_tag == TAG_BITS'(k))) begin
            tag_busy[k] <= 1'b0;
            tag_stale[k] <= 1'b1;
          end

      // output register
      free_found = 1'b0;
      free_tag = '0;
      for (int k = TAGS - 1; k >= 0; k--)
        if (!tag_busy[k] && !tag_stale[k]) begin
          free_found = 1'b1;
          free_tag = TAG_BITS'(k);
        end
      emptied = !register_valid || mem_req_ready;
      if (emptied) register_valid <= 1'b0;
      if (mem_live && emptied && request_fifo.size() != 0 && (request_fifo[0].write || free_found)) begin
        head = request_fifo.pop_front();
        register_valid <= 1'b1;
        mem_req_write <= head.write;
        mem_req_addr <= head.word;
        mem_req_mask <= WORD_BYTES'(4'hf) << head.offset;
        mem_req_data <= DATA_WIDTH'(head.data) << (8 * head.offset);
        mem_req_tag <= free_tag;
        if (!head.write) begin
          tag_busy[free_tag] <= 1'b1;
          tag_index[free_tag] <= head.index;
        end
      end
    end
  end

endmodule
