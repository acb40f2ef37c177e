// North-edge offer and response registers of one core, with the 2-deep offer history and the epoch check.
module ipte_cpu_port
  import ipte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // FROM THE PARTITION
  input  logic [OFFER_W-1:0] part_offer,      // {valid, priority, id}
  input  logic               part_epoch,
  input  logic               allow,           // engine enabled, table enabled, core awake

  // PINS
  output logic [OFFER_W-1:0] cpu_offer,
  input  logic [1:0]         cpu_resp,

  // ACCEPT TOWARD THE PARTITION
  output logic               acc_valid,
  output logic [ID_W-1:0]    acc_id
);

  localparam int BLANK_W = $clog2(RELEASE_BLANK + 1);

  logic [1:0]         response;
  logic               recent_valid;
  logic [ID_W-1:0]    recent_id;
  logic               answered_valid;     // the offer that a response in this cycle refers to
  logic [ID_W-1:0]    answered_id;
  logic               accept;
  logic               release_offer;
  logic               epoch;              // epoch of offers that may be shown
  logic               epoch_next;
  logic [BLANK_W-1:0] blank;
  logic [BLANK_W-1:0] blank_next;
  logic               show;
  logic               shown_valid;        // copy of the output register for the history
  logic [ID_W-1:0]    shown_id;

  // RESPONSE
  // The response register holds in cycle t the answer to the offer that the output register held in
  // cycle t-2, which is the second history entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response       <= RESP_NONE;
      recent_valid   <= 1'b0;
      answered_valid <= 1'b0;
    end else begin
      response       <= cpu_resp;
      recent_valid   <= shown_valid;
      answered_valid <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_id   <= shown_id;
    answered_id <= recent_id;
  end

  assign accept        = answered_valid && (response == RESP_ACCEPT);
  assign release_offer = answered_valid && (response == RESP_RELEASE);

  // BLANKING
  // After an accept the offer stays invalid until one arrives with the flipped epoch. After a release
  // it stays invalid for RELEASE_BLANK cycles and the best interrupt is then offered afresh.
  assign epoch_next = epoch ^ accept;

  always_comb begin
    if (release_offer) begin
      blank_next = BLANK_W'(RELEASE_BLANK);
    end else if (blank != '0) begin
      blank_next = blank - 1'b1;
    end else begin
      blank_next = '0;
    end
  end

  assign show = part_offer[OFFER_W-1] && (part_epoch == epoch_next) && (blank_next == '0) && allow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch     <= 1'b0;
      blank     <= '0;
      cpu_offer <= '0;
      acc_valid <= 1'b0;
    end else begin
      epoch     <= epoch_next;
      blank     <= blank_next;
      cpu_offer <= show ? part_offer : '0;
      acc_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    acc_id <= answered_id;
  end

  // OUTPUT COPY
  // The history reads a copy of the output register, so that the output register is placed at its pins and the
  // copy beside the history. The copy is kept, because synthesis would otherwise merge the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= show;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shown_id <= part_offer[ID_W-1:0];
  end

endmodule
