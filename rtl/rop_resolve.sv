// Resolve sweep, box filter and the pixel queue at the east edge.

module rop_resolve
  import rop_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_first,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          sweep_start,
  output logic                          sweep_active,

  // color macro and tag reads, shared with the pipeline
  input  logic [ADDRESS_BITS-1:0]       beat_address,
  input  logic [1:0]                    beat_read,
  output logic [1:0][1:0]               color_read,
  output logic [ADDRESS_BITS-1:0]       read_address,
  output logic                          read_any,
  input  logic [1:0][1:0][63:0]         color_data,
  input  logic [1:0][1:0]               read_tag,
  input  logic [31:0]                   clear_color,

  // east pixel port
  input  logic                          pix_ready,
  output logic                          pix_valid,
  output logic [71:0]                   pix_data
);

  localparam int FIFO_ENTRIES = PIXEL_QUEUE - 1;

  logic [ADDRESS_BITS-1:0]  sweep_address;
  logic [2:0]               reserved;
  logic                     issue;
  logic                     read_pending;
  logic [ADDRESS_BITS-1:0]  pending_address;
  logic                     filter_valid;
  logic [ADDRESS_BITS-1:0]  filter_address;
  logic [1:0][1:0]          filter_tag;
  logic [1:0][31:0]         pixel;
  logic [71:0]              pair;

  logic [FIFO_ENTRIES-1:0][71:0] fifo;
  logic [1:0]               fifo_count;
  logic [1:0]               fifo_read;
  logic [1:0]               fifo_write;
  logic                     fifo_empty;
  logic [71:0]              fifo_head;
  logic                     pop;
  logic                     head_free;
  logic                     head_from_fifo;
  logic                     head_from_pair;
  logic                     fifo_push;

  logic                     clock_pending;
  logic                     clock_filter;
  logic                     clock_head;

  // SWEEP
  // A read is issued only when the queue has an entry free for it, counting the
  // reads still in flight, so a stalled port never loses a pair.
  assign reserved = 3'(pix_valid) + 3'(fifo_count) + 3'(read_pending) + 3'(filter_valid);
  assign issue = sweep_active & (reserved < 3'(PIXEL_QUEUE));

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
      read_pending <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (issue & (sweep_address == 7'd127)) begin
        sweep_active <= 1'b0;
      end
      if (issue) begin
        sweep_address <= sweep_address + 7'd1;
      end
      read_pending <= issue;
      filter_valid <= read_pending;
    end
  end

  assign read_address = issue ? sweep_address : beat_address;
  assign read_any = issue | (|beat_read);

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign color_read[b][0] = issue | beat_read[b];
    assign color_read[b][1] = issue;
  end

  // READ PIPELINE
  // The tags are registered on the read edge and the colors one edge later
  // beside the macros, so the tags take one more register here.
  rop_clock_gate u_gate_pending (
    .clock       (clock),
    .enable      (issue),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_pending)
  );

  always_ff @(posedge clock_pending) begin
    pending_address <= sweep_address;
  end

  rop_clock_gate u_gate_filter (
    .clock       (clock),
    .enable      (read_pending),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_filter)
  );

  always_ff @(posedge clock_filter) begin
    filter_address <= pending_address;
    filter_tag <= read_tag;
  end

  // BOX FILTER
  for (genvar b = 0; b < 2; b++) begin : g_filter
    logic [3:0][31:0] sample;
    logic [31:0]      mean;

    assign sample[0] = color_data[b][0][31:0];
    assign sample[1] = color_data[b][0][63:32];
    assign sample[2] = color_data[b][1][31:0];
    assign sample[3] = color_data[b][1][63:32];

    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [9:0] sum;

      assign sum = 10'(sample[0][8 * c +: 8]) + 10'(sample[1][8 * c +: 8])
                 + 10'(sample[2][8 * c +: 8]) + 10'(sample[3][8 * c +: 8]) + 10'd2;
      assign mean[8 * c +: 8] = 8'(sum >> 2);
    end

    always_comb begin
      if (filter_tag[b] == TAG_CLEARED) begin
        pixel[b] = clear_color;
      end else if (filter_tag[b] == TAG_SINGLE) begin
        pixel[b] = sample[0];
      end else begin
        pixel[b] = mean;
      end
    end
  end

  assign pair = {filter_address == 7'd127, filter_address, pixel[1], pixel[0]};

  // PIXEL QUEUE
  // The head is the output register. The rest of the queue sits behind it.
  assign pop = pix_valid & pix_ready;
  assign head_free = ~pix_valid | pop;
  assign fifo_empty = fifo_count == 2'd0;
  assign head_from_fifo = head_free & ~fifo_empty;
  assign head_from_pair = head_free & fifo_empty & filter_valid;
  assign fifo_push = filter_valid & ~head_from_pair;

  always_ff @(posedge clock) begin
    if (reset_first | reset) begin
      pix_valid <= 1'b0;
    end else if (head_free) begin
      pix_valid <= ~fifo_empty | filter_valid;
    end
  end

  rop_clock_gate u_gate_head (
    .clock       (clock),
    .enable      (head_from_fifo | head_from_pair),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (clock_head)
  );

  // Three entries, so the read pointer never reaches 3
  always_comb begin
    fifo_head = fifo[FIFO_ENTRIES - 1];
    for (int e = 0; e < FIFO_ENTRIES - 1; e++) begin
      if (fifo_read == 2'(e)) begin
        fifo_head = fifo[e];
      end
    end
  end

  always_ff @(posedge clock_head) begin
    pix_data <= head_from_fifo ? fifo_head : pair;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fifo_count <= 2'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(head_from_fifo);
      if (fifo_push) begin
        fifo_write <= (fifo_write == 2'(FIFO_ENTRIES - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (head_from_fifo) begin
        fifo_read <= (fifo_read == 2'(FIFO_ENTRIES - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_entry
    logic [71:0] entry;
    logic        clock_entry;

    rop_clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (fifo_push & (fifo_write == 2'(e))),
      .reset       (reset),
      .scan_en     (scan_en),
      .gated_clock (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry <= pair;
    end

    assign fifo[e] = entry;
  end

endmodule
