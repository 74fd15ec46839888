module bsg_store (
  input  logic        clk_core,

  input  logic        write_enable,
  input  logic [12:0] write_addr,
  input  logic [41:0] write_data,

  input  logic [12:0] read_addr,
  output logic [41:0] read_data
);

  // Six lines of 1024 words, two lines to each bank of five 2048 x 9 blocks.
  // The banks not addressed clear their output register, so an OR selects.
  // A word is read long after its write, so the read-during-write check is dropped.
  logic [2:0][41:0] bank_data;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    (* no_rw_check *) logic [41:0] mem [2048];

    always_ff @(posedge clk_core) begin
      if (write_enable && write_addr[12:11] == 2'(b)) mem[write_addr[10:0]] <= write_data;
      if (read_addr[12:11] != 2'(b)) bank_data[b] <= '0;
      else                           bank_data[b] <= mem[read_addr[10:0]];
    end
  end

  always_ff @(posedge clk_core) read_data <= bank_data[0] | bank_data[1] | bank_data[2];

endmodule
