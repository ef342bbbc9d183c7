module register_port (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        acc_valid,
  output logic        acc_we,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_WAIT_REQ_LOW,
    PORT_WAIT_IDLE
  } port_state_t;

  // reg_clk pin registers
  logic        req_pin;
  logic        we_pin;
  logic [11:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    if (!reg_core_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // levels between the domains
  logic req_level;
  logic req_sync;
  logic ack_level;
  logic ack_sync;
  logic busy_level;
  logic busy_sync;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  sync_cell u_busy_sync (
    .clk (reg_clk),
    .d   (busy_level),
    .q   (busy_sync)
  );

  // reg_clk side
  port_state_t port_state;
  logic        clk_side_idle;
  logic        accept;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  assign clk_side_idle = !ack_sync && !busy_sync;
  assign accept = port_state == PORT_IDLE && req_pin && clk_side_idle;

  always_ff @(posedge reg_clk) begin
    if (!reg_core_rst_n) begin
      port_state <= PORT_WAIT_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= PORT_WAIT_ACK;
            req_level <= 1'b1;
          end
        end

        PORT_WAIT_ACK: begin
          if (ack_sync) begin
            port_state <= PORT_WAIT_REQ_LOW;
            reg_ack <= 1'b1;
          end
        end

        PORT_WAIT_REQ_LOW: begin
          if (!req_pin) begin
            port_state <= PORT_WAIT_IDLE;
            req_level <= 1'b0;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          if (clk_side_idle) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held until the next accept
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= we_pin;
      held_addr <= addr_pin;
      held_wdata <= wdata_pin;
    end
  end

  logic [31:0] held_rdata;

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_WAIT_ACK && ack_sync) begin
      reg_rdata <= held_rdata;
    end
  end

  // clk side
  logic [4:0] restart_wait;
  logic       access_open;
  logic       done_level;
  logic       start;
  logic       served_again;

  assign start = req_sync && !done_level && !access_open && !ack_level && restart_wait == 5'd31;

  // After rst_n the clk side waits 32 cycles (20.6 ns) before it takes a
  // request. When both resets start together from an unknown state, the reg_clk
  // side reaches its own reset only after four reg_clk edges, and its request
  // level means nothing until then.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      restart_wait <= 5'd0;
    end else if (restart_wait != 5'd31) begin
      restart_wait <= restart_wait + 5'd1;
    end
  end

  // busy_level and done_level record that the clk side has taken and carried
  // out the present request level. rst_n leaves both alone, so that a level
  // whose access was carried out before the reset is acknowledged once more
  // without a second access, and one whose access the reset cut is taken
  // again. They fall only when req_sync is seen low with no access open,
  // which at power-up happens within the restart wait.
  assign served_again = done_level && !access_open && !ack_level && req_sync && restart_wait == 5'd31;

  always_ff @(posedge clk) begin
    if (start) begin
      busy_level <= 1'b1;
    end else if (!req_sync && !access_open) begin
      busy_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_open && acc_done) begin
      done_level <= 1'b1;
    end else if (!req_sync) begin
      done_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_open <= 1'b0;
      ack_level <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= start;
      if (start) begin
        access_open <= 1'b1;
      end else if (access_open && acc_done) begin
        access_open <= 1'b0;
        ack_level <= 1'b1;
      end else if (served_again) begin
        ack_level <= 1'b1;
      end else if (ack_level && !req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // the held fields have been steady for two clk cycles when req_sync rises
  always_ff @(posedge clk) begin
    if (start) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_open && acc_done) begin
      held_rdata <= acc_rdata;
    end
  end

endmodule
