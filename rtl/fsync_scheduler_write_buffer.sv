// W buffer at the east edge

module fsync_scheduler_write_buffer
  import fsync_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 issue,
  output logic                 credit_available,

  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic                 push_strobe,
  input  logic                 push_last,

  output logic [WORD_BITS-1:0] mem_wdata,
  output logic [31:0]          mem_wstrb,
  output logic                 mem_wlast,
  output logic                 mem_wvalid,
  input  logic                 mem_wready
);

  localparam int DEPTH = 4;

  // Entries behind the output register
  logic [WORD_BITS-1:0] entry_data [DEPTH-1];
  logic                 entry_strobe [DEPTH-1];
  logic                 entry_last [DEPTH-1];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           entry_count;
  logic [2:0]           credits;
  logic                 head_strobe;
  logic                 handshake;
  logic                 head_free;
  logic                 entries_empty;
  logic                 push_stays;
  logic                 entry_pop;

  assign handshake = mem_wvalid && mem_wready;
  assign head_free = !mem_wvalid || mem_wready;
  assign entries_empty = entry_count == 2'd0;
  assign entry_pop = head_free && !entries_empty;
  assign push_stays = push && !(head_free && entries_empty);
  assign credit_available = credits != 3'd0;

  // Write every pushed beat and keep it only when it cannot go to the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        entry_data[index] <= '0;
        entry_strobe[index] <= 1'b0;
        entry_last[index] <= 1'b0;
      end
    end else if (push) begin
      entry_data[write_pointer] <= push_data;
      entry_strobe[write_pointer] <= push_strobe;
      entry_last[write_pointer] <= push_last;
    end
  end

  // Pointers, count and credits see mem_wready directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      credits <= 3'(DEPTH);
    end else begin
      if (push_stays) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 2)) ? 2'd0 : write_pointer + 1'b1;
      end
      if (entry_pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 2)) ? 2'd0 : read_pointer + 1'b1;
      end
      entry_count <= entry_count + 2'(push_stays) - 2'(entry_pop);
      credits <= credits - 3'(issue) + 3'(handshake);
    end
  end

  // Output register, loaded directly when the buffer is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      mem_wdata <= '0;
      head_strobe <= 1'b0;
      mem_wlast <= 1'b0;
    end else if (head_free) begin
      mem_wvalid <= push || !entries_empty;
      if (!entries_empty) begin
        mem_wdata <= entry_data[read_pointer];
        head_strobe <= entry_strobe[read_pointer];
        mem_wlast <= entry_last[read_pointer];
      end else if (push) begin
        mem_wdata <= push_data;
        head_strobe <= push_strobe;
        mem_wlast <= push_last;
      end
    end
  end

  assign mem_wstrb = {32{head_strobe}};

  // Checks
  logic reset_active;

  assign reset_active = !rst_n;

  a_no_overflow: assert property (@(posedge clk) disable iff (reset_active)
    !push || (!((entry_count == 2'(DEPTH - 1)) && !head_free)));

  a_credit_bound: assert property (@(posedge clk) disable iff (reset_active)
    credits <= 3'(DEPTH) && !(issue && credits == 3'd0));

endmodule
