// History writer, which buffers broadcast frames and stores them in the two history memories.
module asrc_history (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,            // BIST run, restarts the write index

  // BROADCAST FRAME
  input  logic              frame_valid,
  input  logic [191:0]      frame_sample,
  input  logic [7:0]        frame_mask,
  input  logic [31:0]       frame_timestamp,
  input  logic [31:0]       frame_arrival,

  // MEMORY WRITES
  input  logic [1:0]        memory_free,      // u_hist0, u_hist1 not read by the interpolator
  output logic [1:0]        memory_write,
  output logic [1:0][7:0]   memory_address,
  output logic [1:0][47:0]  memory_data,

  // WRITTEN FRAME
  output logic              written,
  output logic [31:0]       written_timestamp,
  output logic [31:0]       written_arrival,
  output logic [7:0]        newest_mask
);

  // FRAME BUFFER
  // Pointers count modulo 8 over the four slots, so that a full buffer differs from an
  // empty one.
  logic [2:0]   fill_pointer;
  logic [2:0]   retire_pointer;
  logic [6:0]   write_index;              // history index of the frame at retire_pointer
  logic [191:0] slot_sample [4];
  logic [7:0]   slot_mask [4];
  logic [31:0]  slot_timestamp [4];
  logic [31:0]  slot_arrival [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_load;
    logic         slot_clk;
    logic [191:0] sample;
    logic [7:0]   mask;
    logic [31:0]  timestamp;
    logic [31:0]  arrival;

    assign slot_load = frame_valid && fill_pointer[1:0] == 2'(slot);

    asrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
        mask <= '0;
        timestamp <= '0;
        arrival <= '0;
      end else begin
        sample <= frame_sample;
        mask <= frame_mask;
        timestamp <= frame_timestamp;
        arrival <= frame_arrival;
      end
    end

    assign slot_sample[slot] = sample;
    assign slot_mask[slot] = mask;
    assign slot_timestamp[slot] = timestamp;
    assign slot_arrival[slot] = arrival;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (frame_valid) begin
      fill_pointer <= fill_pointer + 1'b1;
    end
  end

  // WRITE REQUESTS
  // Each memory works through the buffered frames on its own, two words per frame, and holds
  // a registered request until a cycle in which the interpolator does not read that memory.
  logic [1:0][2:0] memory_done;          // frames completed in each memory

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic [2:0]  queue_pointer;
    logic        queue_word;
    logic [1:0]  queue_offset;
    logic [6:0]  queue_index;
    logic [47:0] queue_data;
    logic [1:0]  queue_mask;
    logic        queue_ready;
    logic        grant;
    logic        request_load;
    logic        request_clk;
    logic        request_valid;
    logic [7:0]  request_address;
    logic [47:0] request_data;
    logic        request_last;
    logic [2:0]  done_count;

    assign queue_offset = 2'(queue_pointer - retire_pointer);
    assign queue_index = write_index + 7'(queue_offset);
    assign queue_data = slot_sample[queue_pointer[1:0]][96*memory + 48*queue_word +: 48];
    assign queue_mask = slot_mask[queue_pointer[1:0]][4*memory + 2*queue_word +: 2];
    assign queue_ready = queue_pointer != fill_pointer;
    assign grant = request_valid && memory_free[memory];
    assign request_load = queue_ready && (!request_valid || grant);

    asrc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_pointer <= '0;
        queue_word <= 1'b0;
        request_address <= '0;
        request_data <= '0;
        request_last <= 1'b0;
      end else begin
        queue_word <= !queue_word;
        queue_pointer <= queue_pointer + 3'(queue_word);
        request_address <= {queue_index, queue_word};
        request_data <= {queue_data[47:24] & {24{queue_mask[1]}},
                         queue_data[23:0] & {24{queue_mask[0]}}};
        request_last <= queue_word;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
        done_count <= '0;
      end else begin
        if (request_load) begin
          request_valid <= 1'b1;
        end else if (grant) begin
          request_valid <= 1'b0;
        end

        if (grant && request_last) begin
          done_count <= done_count + 1'b1;
        end
      end
    end

    assign memory_write[memory] = request_valid;
    assign memory_address[memory] = request_address;
    assign memory_data[memory] = request_data;
    assign memory_done[memory] = done_count;
  end

  // RETIRE
  // A frame is written once both memories hold its two words. The written frame's stamps are
  // read only while written is high, so they load with the retire and not in every cycle.
  logic retire;
  logic retire_clk;

  assign retire = memory_done[0] != retire_pointer && memory_done[1] != retire_pointer;

  asrc_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pointer <= '0;
      written_timestamp <= '0;
      written_arrival <= '0;
      newest_mask <= '0;
    end else begin
      retire_pointer <= retire_pointer + 1'b1;
      written_timestamp <= slot_timestamp[retire_pointer[1:0]];
      written_arrival <= slot_arrival[retire_pointer[1:0]];
      newest_mask <= slot_mask[retire_pointer[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      written <= 1'b0;
    end else begin
      written <= retire;

      if (clear) begin
        write_index <= '0;
      end else if (retire) begin
        write_index <= write_index + 1'b1;
      end
    end
  end

endmodule
