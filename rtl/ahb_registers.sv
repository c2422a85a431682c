// AHB-Lite register slave in hclk, with copies of the core status and counters.
module ahb_registers #(
  parameter int N_ROUND_UNITS = 3
) (
  input  logic        hclk,
  input  logic        hclk_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        hclk_tick,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core status (core_clk)
  input  logic        fatal,
  input  logic        key_busy,
  input  logic        egress_reset,
  input  logic [6:0]  commands_in_flight,
  input  logic [7:0]  data_key_loaded,
  input  logic [7:0]  tweak_key_loaded,
  input  logic [7:0]  slot_in_flight,
  input  logic [15:0] count_drop_tag,
  input  logic [15:0] count_drop_window,
  input  logic [15:0] count_drop_duplicate,
  input  logic [15:0] count_data_parity,
  input  logic [15:0] count_poison,
  input  logic [15:0] count_header_parity,
  input  logic [15:0] count_write_errors,
  input  logic [15:0] count_desc_rejects,
  input  logic [15:0] count_key_errors,
  input  logic [15:0] count_completions,

  // control to the core (core_clk)
  output logic        admit_enable,
  output logic        clear_counters
);

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_KEY_STATE      = 10'h003;
  localparam logic [9:0] ADDR_DROP_TAG       = 10'h008;
  localparam logic [9:0] ADDR_DROP_WINDOW    = 10'h009;
  localparam logic [9:0] ADDR_DROP_DUPLICATE = 10'h00A;
  localparam logic [9:0] ADDR_DATA_PARITY    = 10'h00B;
  localparam logic [9:0] ADDR_POISON         = 10'h00C;
  localparam logic [9:0] ADDR_HEADER_PARITY  = 10'h00D;
  localparam logic [9:0] ADDR_WRITE_ERRORS   = 10'h00E;
  localparam logic [9:0] ADDR_DESC_REJECTS   = 10'h00F;
  localparam logic [9:0] ADDR_KEY_ERRORS     = 10'h010;
  localparam logic [9:0] ADDR_COMPLETIONS    = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h4246, 8'(N_ROUND_UNITS), 8'd1};

  logic        accept;
  logic        transfer;
  logic        park;
  logic        unpark;
  logic        serve;
  logic        serve_write;
  logic [9:0]  serve_address;
  logic        serve_size_error;
  logic        size_error;
  logic        parked;            // data phase of a transfer taken in reset
  logic        parked_write;
  logic [9:0]  parked_address;
  logic        parked_size_error;
  logic        write_pending;
  logic [9:0]  write_address;
  logic        error_first;
  logic        control_write;

  logic        control_admit;
  logic        clear_request;

  // copies of core values, taken every hclk cycle
  logic        status_fatal;
  logic        status_key_busy;
  logic        status_egress_reset;
  logic [6:0]  status_commands;
  logic [7:0]  status_data_keys;
  logic [7:0]  status_tweak_keys;
  logic [7:0]  status_slots_busy;
  logic [15:0] copy_drop_tag;
  logic [15:0] copy_drop_window;
  logic [15:0] copy_drop_duplicate;
  logic [15:0] copy_data_parity;
  logic [15:0] copy_poison;
  logic [15:0] copy_header_parity;
  logic [15:0] copy_write_errors;
  logic [15:0] copy_desc_rejects;
  logic [15:0] copy_key_errors;
  logic [15:0] copy_completions;

  logic [31:0] read_value;
  logic [29:0] read_data;         // ahb_hrdata[29:0]
  logic        read_data_31;      // ahb_hrdata[31]
  logic        admit_read_value;

  // ADDRESS PHASE
  // A transfer that the bus takes while the synchronised reset holds is
  // parked: its data phase waits with HREADYOUT low and is served in the
  // first cycle out of reset. The park state is loaded whenever HREADY is
  // high, so a power-up value is gone after the bus's own reset.
  assign accept     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer   = accept && !hclk_reset;
  assign park       = accept && hclk_reset;
  assign unpark     = parked && !ahb_hready && !hclk_reset;
  assign size_error = ahb_hsize != 3'd2;

  always_ff @(posedge hclk) begin
    if (ahb_hready)
      parked <= park;
    else if (unpark)
      parked <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (park) begin
      parked_write      <= ahb_hwrite;
      parked_address    <= ahb_haddr[11:2];
      parked_size_error <= size_error;
    end
  end

  assign serve            = transfer || unpark;
  assign serve_write      = unpark ? parked_write : ahb_hwrite;
  assign serve_address    = unpark ? parked_address : ahb_haddr[11:2];
  assign serve_size_error = unpark ? parked_size_error : size_error;

  always_ff @(posedge hclk) begin
    if (hclk_reset)
      write_pending <= 1'b0;
    else
      write_pending <= serve && serve_write && !serve_size_error;
  end

  always_ff @(posedge hclk) begin
    if (serve)
      write_address <= serve_address;
  end

  // ERROR takes two cycles, the first with HREADYOUT low. A response under
  // way when the reset comes is finished, so no transfer ends with OKAY.
  always_ff @(posedge hclk) begin
    error_first <= serve && serve_size_error;
  end

  always_ff @(posedge hclk) begin
    if (hclk_reset)
      ahb_hreadyout <= !(ahb_hready ? park : parked);
    else
      ahb_hreadyout <= !(serve && serve_size_error);
  end

  always_ff @(posedge hclk) begin
    ahb_hresp <= (serve && serve_size_error) || error_first;
  end

  // CONTROL
  assign control_write = write_pending && write_address == ADDR_CONTROL;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      control_admit <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      clear_request <= control_write && ahb_hwdata[1];
      if (control_write)
        control_admit <= ahb_hwdata[0];
    end
  end

  // STATUS COPIES
  always_ff @(posedge hclk) begin
    status_fatal        <= fatal;
    status_key_busy     <= key_busy;
    status_egress_reset <= egress_reset;
    status_commands     <= commands_in_flight;
    status_data_keys    <= data_key_loaded;
    status_tweak_keys   <= tweak_key_loaded;
    status_slots_busy   <= slot_in_flight;
    copy_drop_tag       <= count_drop_tag;
    copy_drop_window    <= count_drop_window;
    copy_drop_duplicate <= count_drop_duplicate;
    copy_data_parity    <= count_data_parity;
    copy_poison         <= count_poison;
    copy_header_parity  <= count_header_parity;
    copy_write_errors   <= count_write_errors;
    copy_desc_rejects   <= count_desc_rejects;
    copy_key_errors     <= count_key_errors;
    copy_completions    <= count_completions;
  end

  // READ DATA
  // A read right behind a CONTROL write returns the written value.
  assign admit_read_value = control_write ? ahb_hwdata[0] : control_admit;

  always_comb begin
    case (serve_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {31'd0, admit_read_value};
      ADDR_STATUS:         read_value = {17'd0, status_commands, 5'd0, status_egress_reset, status_key_busy, status_fatal};
      ADDR_KEY_STATE:      read_value = {8'd0, status_slots_busy, status_tweak_keys, status_data_keys};
      ADDR_DROP_TAG:       read_value = {16'd0, copy_drop_tag};
      ADDR_DROP_WINDOW:    read_value = {16'd0, copy_drop_window};
      ADDR_DROP_DUPLICATE: read_value = {16'd0, copy_drop_duplicate};
      ADDR_DATA_PARITY:    read_value = {16'd0, copy_data_parity};
      ADDR_POISON:         read_value = {16'd0, copy_poison};
      ADDR_HEADER_PARITY:  read_value = {16'd0, copy_header_parity};
      ADDR_WRITE_ERRORS:   read_value = {16'd0, copy_write_errors};
      ADDR_DESC_REJECTS:   read_value = {16'd0, copy_desc_rejects};
      ADDR_KEY_ERRORS:     read_value = {16'd0, copy_key_errors};
      ADDR_COMPLETIONS:    read_value = {16'd0, copy_completions};
      default:             read_value = 32'd0;
    endcase
  end

  // Bits 30 and 25 are set by the ID alone and are always equal, so bit 30
  // comes from the flop of bit 25.
  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      read_data_31 <= 1'b0;
      read_data    <= 30'd0;
    end else if (serve && !serve_write && !serve_size_error) begin
      read_data_31 <= read_value[31];
      read_data    <= read_value[29:0];
    end
  end

  assign ahb_hrdata = {read_data_31, read_data[25], read_data};

  // CORE SIDE
  // Each hclk value is taken in the tick cycle only, so one write gives one pulse.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      admit_enable <= 1'b1;
    else if (hclk_tick)
      admit_enable <= control_admit;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      clear_counters <= 1'b0;
    else
      clear_counters <= hclk_tick && clear_request;
  end

endmodule
