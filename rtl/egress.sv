module egress (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        out_valid,
  input  logic [63:0] out_data,
  output logic        out_ready,

  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,

  output logic        record_sent
);

  // decision bus station
  logic        station_valid;
  logic [63:0] station_data;
  logic        take;

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      station_data <= out_data;
    end
  end

  // skid buffer
  logic [63:0] skid_data [2];
  logic        skid_write_index;
  logic        skid_read_index;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        pin_load;
  logic        skid_pop;
  logic        skid_push;

  assign skid_empty = skid_count == 2'd0;

  // dec_ready reaches only the load enable of the east pin register and the
  // skid pointers. The skid entries are written on every station record,
  // because the slot under the write index is always free.
  assign pin_load = !dec_valid || dec_ready;
  assign skid_pop = pin_load && !skid_empty;
  assign skid_push = station_valid && !(pin_load && skid_empty);

  always_ff @(posedge clk) begin
    if (station_valid) begin
      skid_data[skid_write_index] <= station_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write_index <= !skid_write_index;
      end
      if (skid_pop) begin
        skid_read_index <= !skid_read_index;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // east pin register
  logic dec_valid_next;

  assign dec_valid_next = pin_load ? (!skid_empty || station_valid) : dec_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dec_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_load) begin
      dec_data <= skid_empty ? station_data : skid_data[skid_read_index];
    end
  end

  // Ready is registered, so it promises room for a record taken in the next
  // cycle and for the one in the station, with no transfer at the pins.
  // dec_ready comes late in the cycle (the east input budget), so the next
  // ready is counted from registers alone for either level of dec_ready,
  // and dec_ready only selects between the two. The kept wires hold that
  // form through synthesis: a count through dec_ready left the path from
  // the pin too long for setup and too short for hold at the same register.
  function automatic logic room_left(input logic load, input logic valid, input logic empty,
                                     input logic [1:0] count, input logic arriving, input logic taken);
    logic       pop;
    logic       push;
    logic       valid_next;
    logic [2:0] held;
    pop = load && !empty;
    push = arriving && !(load && empty);
    valid_next = load ? (!empty || arriving) : valid;
    held = 3'(valid_next) + 3'(count) + 3'(push) - 3'(pop) + 3'(taken);
    return held <= 3'd2;
  endfunction

  (* keep *) logic ready_if_taken;
  (* keep *) logic ready_if_held;

  assign ready_if_taken = room_left(1'b1, dec_valid, skid_empty, skid_count, station_valid, take);
  assign ready_if_held = room_left(!dec_valid, dec_valid, skid_empty, skid_count, station_valid, take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= dec_ready ? ready_if_taken : ready_if_held;
    end
  end

  // credit return
  // Two stations carry the credit across the die to ingress, so it returns three edges after the record leaves. A
  // late credit can only hold a read back, never overfill the record buffer.
  logic record_taken;
  logic credit_station0;
  logic credit_station1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_taken <= 1'b0;
      credit_station0 <= 1'b0;
      credit_station1 <= 1'b0;
    end else begin
      record_taken <= dec_valid && dec_ready;
      credit_station0 <= record_taken;
      credit_station1 <= credit_station0;
    end
  end

  assign record_sent = credit_station1;

endmodule
