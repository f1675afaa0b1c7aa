// ------------------------------------------------------------------
// jsi_input_buffer.sv  128-word input FIFO on four 64x256 macros
// ------------------------------------------------------------------

module jsi_input_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         front_enable,

  input  logic         stage_valid,
  input  logic [511:0] stage_data,
  input  logic         stage_last,
  input  logic [6:0]   stage_count,
  input  logic         stage_format,
  output logic         buffer_room,

  output logic         buffer_valid,
  output logic [511:0] buffer_data,
  output logic         buffer_last,
  output logic [6:0]   buffer_count,
  output logic         buffer_format
);

  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [7:0]   stored;
  logic         write;
  logic         read;

  logic         even_enable;
  logic         even_write;
  logic [5:0]   even_address;
  logic         odd_enable;
  logic         odd_write;
  logic [5:0]   odd_address;
  logic [511:0] even_word;
  logic [511:0] odd_word;

  logic [7:0]   side_memory [0:127];
  logic [7:0]   side_in;

  logic         read_pending;
  logic         read_bank;
  logic [7:0]   read_side;
  logic [511:0] read_word;

  logic         head_valid;
  logic [511:0] head_data;
  logic [7:0]   head_side;
  logic         tail_valid;
  logic [511:0] tail_data;
  logic [7:0]   tail_side;
  logic         drain;
  logic         head_free;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // ----------------------------------------------------------------
  // Access schedule
  // ----------------------------------------------------------------

  // A write and a read that want the same bank in one cycle give the bank to
  // the write, because the input stage cannot wait. This needs a stall first,
  // since with front_enable high the macros never hold two words.
  assign write = stage_valid;
  assign read  = front_enable && (stored != 8'd0) && !(write && (write_address[0] == read_address[0]));

  assign buffer_room = stage_valid ? (stored <= 8'd125) : (stored <= 8'd126);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + 7'd1;
      end
      if (read) begin
        read_address <= read_address + 7'd1;
      end
      if (write && !read) begin
        stored <= stored + 8'd1;
      end else if (!write && read) begin
        stored <= stored - 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  assign even_write   = write && !write_address[0];
  assign even_enable  = even_write || (read && !read_address[0]);
  assign even_address = even_write ? write_address[6:1] : read_address[6:1];

  assign odd_write    = write && write_address[0];
  assign odd_enable   = odd_write || (read && read_address[0]);
  assign odd_address  = odd_write ? write_address[6:1] : read_address[6:1];

  jsi_input_ram u_ram_even_low (
    .clk          (clk),
    .chip_enable  (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (stage_data[255:0]),
    .read_data    (even_word[255:0])
  );

  jsi_input_ram u_ram_even_high (
    .clk          (clk),
    .chip_enable  (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (stage_data[511:256]),
    .read_data    (even_word[511:256])
  );

  jsi_input_ram u_ram_odd_low (
    .clk          (clk),
    .chip_enable  (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (stage_data[255:0]),
    .read_data    (odd_word[255:0])
  );

  jsi_input_ram u_ram_odd_high (
    .clk          (clk),
    .chip_enable  (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (stage_data[511:256]),
    .read_data    (odd_word[511:256])
  );

  // ----------------------------------------------------------------
  // Last flag and byte count per word
  // ----------------------------------------------------------------

  // Counts above 64 mark a FORMAT error, so each word needs eight flops
  assign side_in = {stage_last, stage_format ? 7'd127 : stage_count};

  always_ff @(posedge clk) begin
    if (write) begin
      side_memory[write_address] <= side_in;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_side <= side_memory[read_address];
      read_bank <= read_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // ----------------------------------------------------------------
  // Read capture and output
  // ----------------------------------------------------------------

  // A read is captured at the next edge even while front_enable is low,
  // because a write to the same bank at that edge replaces rd_out. The tail
  // takes the word when the head is still occupied.
  assign read_word = read_bank ? odd_word : even_word;

  assign drain     = front_enable && head_valid;
  assign head_free = !head_valid || drain;
  assign head_load = head_free && (tail_valid || read_pending);
  assign tail_load = read_pending && (tail_valid || !head_free);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_valid || read_pending;
      end
      tail_valid <= tail_load || (tail_valid && !head_free);
    end
  end

  jsi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  jsi_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data <= tail_data;
      head_side <= tail_side;
    end else begin
      head_data <= read_word;
      head_side <= read_side;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= read_word;
    tail_side <= read_side;
  end

  assign buffer_valid  = head_valid;
  assign buffer_data   = head_data;
  assign buffer_last   = head_side[7];
  assign buffer_format = head_side[6] && (head_side[5:0] != 6'd0);
  assign buffer_count  = buffer_format ? 7'd0 : head_side[6:0];

endmodule
