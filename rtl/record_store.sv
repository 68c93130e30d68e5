// Record store

module record_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [7:0]   write_segment,
  input  logic         write_slot,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_segment,
  input  logic         read_slot,
  output logic         read_ready,
  output logic         read_data_valid,
  output logic [255:0] read_data
);

  logic [1:0]       slot_write;
  logic [1:0]       slot_read;
  logic [3:0][127:0] bank_read_data;
  logic             read_slot_q;

  // Let a read through unless the ingest writes the same pair of banks
  assign read_ready = !(write_valid && write_slot == read_slot);
  assign slot_write = write_valid ? (write_slot ? 2'b10 : 2'b01) : 2'b00;
  assign slot_read = (read_valid && read_ready) ? (read_slot ? 2'b10 : 2'b01) : 2'b00;

  // Banks 0 and 1 hold slot 0, banks 2 and 3 slot 1
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_ram u_bank (
      .clk        (clk),
      .enable     (slot_write[bank / 2] || slot_read[bank / 2]),
      .write      (slot_write[bank / 2]),
      .address    (slot_write[bank / 2] ? write_segment : read_segment),
      .write_data (write_data[128 * (bank % 2) +: 128]),
      .read_data  (bank_read_data[bank])
    );
  end

  // Return the read one cycle after its grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid && read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_slot_q <= read_slot;
    end
  end

  // The bank outputs hold until the next read, so the readout registers them
  // behind this slot mux without a register of its own here.
  assign read_data = read_slot_q ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

endmodule
