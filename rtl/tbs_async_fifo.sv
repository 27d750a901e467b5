// Asynchronous FIFO with Gray pointers and halt/clear control on both sides.
module tbs_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  // WRITE SIDE
  input  logic             clk_write,
  input  logic             rst_write_n,
  input  logic             write_halt,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // READ SIDE
  input  logic             clk_read,
  input  logic             rst_read_n,
  input  logic             read_halt,
  input  logic             read_clear,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [PTR_WIDTH-1:0] write_binary;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] write_binary_next;
  logic [PTR_WIDTH-1:0] read_gray_synced;
  logic [PTR_WIDTH-1:0] read_binary;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] read_binary_next;
  logic [PTR_WIDTH-1:0] write_gray_synced;
  logic                 push;
  logic                 pop;
  logic                 empty;

  // WRITE POINTER
  // Pointers and storage have no reset. A domain reset would move a pointer
  // while the other side may still be running, so pointers are cleared only
  // through write_clear and read_clear, once both sides are halted.
  assign push = write_valid & ~write_halt & ~write_full;
  assign write_binary_next = write_binary + PTR_WIDTH'(push);

  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  always_ff @(posedge clk_write) begin
    if (push) begin
      storage[write_binary[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  // FULL
  tbs_sync2 #(.WIDTH(PTR_WIDTH)) u_sync_read_ptr (
    .clk      (clk_write),
    .rst_n    (rst_write_n),
    .clear    (write_clear),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_full = (write_gray == {~read_gray_synced[PTR_WIDTH-1:PTR_WIDTH-2], read_gray_synced[PTR_WIDTH-3:0]});

  // READ POINTER
  assign pop = read_ready & read_valid;
  assign read_binary_next = read_binary + PTR_WIDTH'(pop);

  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // EMPTY
  tbs_sync2 #(.WIDTH(PTR_WIDTH)) u_sync_write_ptr (
    .clk      (clk_read),
    .rst_n    (rst_read_n),
    .clear    (read_clear),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign read_valid = ~read_halt & ~empty;
  assign read_data = storage[read_binary[ADDR_WIDTH-1:0]];

endmodule
