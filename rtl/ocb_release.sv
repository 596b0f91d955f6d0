module ocb_release (
  input  logic         release_clk,
  input  logic         core_rst,
  input  logic         fifo_rst,

  input  logic         grant_valid,
  input  logic [4:0]   grant_queue,
  input  logic [7:0]   grant_row,
  input  logic [40:0]  grant_addr,
  input  logic         grant_doorbell,
  input  logic         grant_length,
  output logic         grant_take,
  input  logic         grant_spare,
  input  logic         heads_cached,

  input  logic [1:0]   bank_busy,
  input  logic         block_offered,
  output logic [1:0]   bank_read,
  output logic [7:0]   bank_row,
  output logic [1:0]   bank_capture,
  output logic         bank_reserve,
  output logic         read_first,
  input  logic [255:0] capture_data0,
  input  logic [255:0] capture_data1,

  output logic         fifo_valid,
  output logic [304:0] fifo_data,
  input  logic         fifo_ready,

  output logic         free_valid,
  output logic [7:0]   free_row,

  output logic         idle,
  output logic         active
);

  typedef struct packed {
    logic [7:0]  row;
    logic [4:0]  device_queue;
    logic [40:0] addr;
    logic        doorbell;
    logic        length;
  } block_t;

  logic         local_rst;

  // block waiting to be read again after its data found the capture full
  logic         retry_valid;
  block_t       retry;

  // block whose bank read was sampled at the last edge
  logic         flight_valid;
  block_t       flight;

  // block held in the capture registers
  logic         held_valid;
  block_t       held;
  logic         held_beat;

  block_t       source;
  logic         source_valid;
  logic [1:0]   source_banks;
  logic [1:0]   bank_blocked;
  logic         read_allowed;
  logic         issue;
  logic         held_write;
  logic         held_done;
  logic         capture_free;
  logic         land;
  logic         miss;
  logic [1:0]   flight_banks;
  logic         held_bank;

  // local reset copy
  always_ff @(posedge release_clk) begin
    local_rst <= core_rst;
  end

  assign source_valid = retry_valid || grant_valid;
  assign source = retry_valid ? retry : {grant_row, grant_queue, grant_addr, grant_doorbell, grant_length};

  // banks of a block: both for two beats, else the row's lowest bit
  assign source_banks = source.length ? 2'b11 : (source.row[0] ? 2'b10 : 2'b01);
  assign flight_banks = flight.length ? 2'b11 : (flight.row[0] ? 2'b10 : 2'b01);

  // fifo write from the capture
  assign held_bank = held.length ? held_beat : held.row[0];
  assign held_write = held_valid && fifo_ready;
  assign held_done = held_write && held_beat == held.length;

  assign fifo_valid = held_valid;
  assign fifo_data = {
    !held_beat,
    held_beat == held.length,
    held.doorbell,
    held.device_queue,
    held.addr + 41'(held_beat),
    held_bank ? capture_data1 : capture_data0
  };

  // landing of the read in flight
  // when the fifo has stalled, the data is dropped and the block is read again,
  // and a read issued in the same cycle is cancelled so that blocks keep their order
  assign capture_free = !held_valid || held_done;
  assign land = flight_valid && capture_free;
  assign miss = flight_valid && !capture_free;

  // read issue
  // the capture must be able to take this block two edges later if the fifo keeps taking beats
  assign read_allowed = !flight_valid
                     || (!flight.length && (!held_valid || held_beat == held.length));

  // two-beat read ahead of staged writes
  // The read goes first only with no read in flight and no block offered to ingress, so
  // the next cycle has no read and no new write and the staged writes take it. It also
  // needs a spare grant and every head cached. Otherwise the writes keep the port, so that
  // the release does not outrun the queue manager, whose cache refills need idle
  // descriptor cycles.
  assign read_first = source_valid
                   && source.length
                   && !flight_valid
                   && !block_offered
                   && grant_spare
                   && heads_cached;
  assign bank_blocked = read_first ? 2'b00 : bank_busy;
  assign issue = source_valid && read_allowed && (source_banks & bank_blocked) == 2'b00;

  assign bank_read = issue ? source_banks : 2'b00;
  assign bank_row = source.row;
  assign bank_capture = land ? flight_banks : 2'b00;
  assign grant_take = issue && !retry_valid && !miss;

  // a two-beat read in flight makes the next cycle a read cycle
  assign bank_reserve = flight_valid && flight.length;

  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      retry_valid <= 1'b0;
      flight_valid <= 1'b0;
    end
    else if (miss) begin
      retry_valid <= 1'b1;
      flight_valid <= 1'b0;
    end
    else begin
      flight_valid <= issue;
      if (issue) begin
        retry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge release_clk) begin
    if (miss) begin
      retry <= flight;
    end
    if (issue) begin
      flight <= source;
    end
  end

  // capture and beat framing
  // a fifo reset drops the rest of a block that has started, so the fifo restarts on a first beat
  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      held_valid <= 1'b0;
      held_beat <= 1'b0;
    end
    else if (land) begin
      held_valid <= 1'b1;
      held_beat <= 1'b0;
    end
    else if (fifo_rst && held_beat) begin
      held_valid <= 1'b0;
      held_beat <= 1'b0;
    end
    else if (held_done) begin
      held_valid <= 1'b0;
      held_beat <= 1'b0;
    end
    else if (held_write) begin
      held_beat <= 1'b1;
    end
  end

  always_ff @(posedge release_clk) begin
    if (land) begin
      held <= flight;
    end
  end

  // block free once its data is captured
  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      free_valid <= 1'b0;
    end
    else begin
      free_valid <= land;
    end
  end

  always_ff @(posedge release_clk) begin
    if (land) begin
      free_row <= flight.row;
    end
  end

  assign idle = !grant_valid && !retry_valid && !flight_valid && !held_valid;
  assign active = grant_valid || retry_valid || flight_valid || held_valid || free_valid;

endmodule
