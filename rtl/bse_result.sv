// Heap drain and result burst packer of the scoring engine.
module bse_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain_start,
  input  logic [8:0]  k,
  input  logic [9:0]  live_count,
  input  logic        error_flag,
  output logic        error_clear,
  output logic        drain_done,
  output logic        drain_valid,
  input  logic        drain_ready,
  input  logic        drained_valid,
  input  logic [45:0] drained_key,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  logic        busy;
  logic        burst_sent;        // last beat of the final burst taken
  logic        unit_clk;
  logic        output_clk;

  logic [8:0]  request_remaining; // drain requests not yet taken by the heap
  logic [1:0]  in_flight;         // requests taken, key not yet returned
  logic        take;
  logic [1:0]  in_flight_next;
  logic [8:0]  request_next;
  logic [2:0]  credit_used;

  logic [45:0] buffer_entry [2];  // {score, doc ID}
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic        push;
  logic        pop;

  logic [9:0]  entries_left;      // real entries still to be sent
  logic [5:0]  bursts_left;       // bursts after the current one
  logic [2:0]  beat;              // beat within the burst (eight beats)
  logic        packing_done;      // final beat is in the output register

  logic        entry_beat;
  logic        final_burst;
  logic        requests_finished;
  logic        beat_ready;
  logic        load;
  logic [48:0] output_word;       // bits 63:61 and 45:0 of res_data
  logic [9:0]  last_entry;

  // UNIT GATE

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= drain_start | (busy & ~burst_sent);
    end
  end

  bse_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | drain_start | rst),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // DRAIN REQUESTS

  // Requests are limited to the free buffer entries, so a stalled result port
  // stops the drain. EMPTY keys return a credit without taking an entry.
  assign take = drain_valid & drain_ready;
  assign push = drained_valid & (drained_key != 46'd0);
  assign in_flight_next = in_flight + {1'b0, take} - {1'b0, drained_valid};
  assign request_next = request_remaining - {8'd0, take};
  assign credit_used = {1'b0, in_flight_next} + {1'b0, buffer_count} + {2'b00, push};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_remaining <= 9'd0;
      in_flight <= 2'd0;
      drain_valid <= 1'b0;
    end else if (drain_start) begin
      request_remaining <= k;
      in_flight <= 2'd0;
      drain_valid <= 1'b0;
    end else begin
      request_remaining <= request_next;
      in_flight <= in_flight_next;
      drain_valid <= (request_next != 9'd0) & (credit_used < 3'd2) & ~take;
    end
  end

  // KEY BUFFER

  always_ff @(posedge unit_clk) begin
    if (push) begin
      buffer_entry[write_pointer] <= {drained_key[45:24], ~drained_key[23:0]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst | drain_start) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // BEAT SEQUENCE

  // Entry beats wait for their key. Padding beats wait until every drained key
  // has returned, so the heap is quiet once the final burst is sent.
  assign entry_beat = entries_left != 10'd0;
  assign final_burst = bursts_left == 6'd0;
  assign requests_finished = (request_remaining == 9'd0) & (in_flight == 2'd0);
  assign beat_ready = entry_beat ? (buffer_count != 2'd0) : requests_finished;
  assign load = busy & ~packing_done & beat_ready & (~res_valid | res_ready);
  assign pop = load & entry_beat;

  assign output_word[48] = entry_beat;
  assign output_word[47] = final_burst;
  assign output_word[46] = final_burst & error_flag;
  assign output_word[45:0] = entry_beat ? buffer_entry[read_pointer] : 46'd0;

  // A query with no entries still returns one burst
  assign last_entry = live_count - 10'd1;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      entries_left <= 10'd0;
      bursts_left <= 6'd0;
      beat <= 3'd0;
      packing_done <= 1'b0;
    end else if (drain_start) begin
      entries_left <= live_count;
      bursts_left <= (live_count == 10'd0) ? 6'd0 : last_entry[8:3];
      beat <= 3'd0;
      packing_done <= 1'b0;
    end else if (load) begin
      entries_left <= entries_left - {9'd0, entry_beat};
      beat <= beat + 3'd1;
      if (beat == 3'd7) begin
        bursts_left <= bursts_left - {5'd0, ~final_burst};
        packing_done <= final_burst;
      end
    end
  end

  // OUTPUT REGISTER

  // The output register has a gate of its own, so res_ready reaches one
  // gate enable and not a load select on every data bit
  bse_clock_gate u_output_gate (
    .clk        (unit_clk),
    .enable     (load | rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data[63:61] <= output_word[48:46];
    res_data[45:0] <= output_word[45:0];
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      res_last <= 1'b0;
    end else begin
      res_last <= beat == 3'd7;
    end
  end

  assign res_data[60:46] = 15'd0;

  // The port flop takes rst_n itself, so valid is low from the first edge that samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= load | (res_valid & ~res_ready);
    end
  end

  // COMPLETION

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_sent <= 1'b0;
    end else begin
      burst_sent <= res_valid & res_ready & res_last & res_data[62];
    end
  end

  assign drain_done = burst_sent;
  assign error_clear = burst_sent;

endmodule
