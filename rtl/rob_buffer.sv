// Response buffer: four banks indexed by slot (bank slot[1:0], row slot[7:2]).
// A bank is written by the C4 arrival and otherwise read at the candidate's row
// in every cycle that a candidate is held, so no enable waits for the decision.
module rob_buffer
  import rob_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [DATA_W-1:0]  write_data,
  input  logic               read_valid,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic [1:0]         select_bank,
  output logic [DATA_W-1:0]  read_data
);

  logic [DATA_W-1:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_bank;
    logic read_bank;

    assign write_bank = write_valid && (write_slot[1:0] == 2'(b));
    assign read_bank = read_valid && (read_slot[1:0] == 2'(b));

    rob_buffer_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_bank || read_bank),
      .write      (write_bank),
      .row        (write_bank ? write_slot[7:2] : read_slot[7:2]),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  assign read_data = bank_data[select_bank];

endmodule
