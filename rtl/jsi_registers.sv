// ------------------------------------------------------------------
// jsi_registers.sv  APB4 registers and snapshot receiver
// ------------------------------------------------------------------

module jsi_registers
  import jsi_pkg::*;
(
  input  logic                   pclk,
  input  logic                   apb_port_reset,
  input  logic                   apb_reset,

  // APB4 slave
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq,

  // Status block, clk domain
  input  logic                   snapshot_request,
  input  logic                   reset_flag,
  input  logic [31:0]            snapshot_document_count,
  input  logic [31:0]            snapshot_error_count,
  input  logic [CODE_BITS-1:0]   snapshot_error_code,
  input  logic [OFFSET_BITS-1:0] snapshot_error_offset,
  input  logic [31:0]            snapshot_error_document,
  input  logic                   snapshot_clear_tag,
  input  logic                   length_acknowledge,
  output logic                   snapshot_acknowledge,
  output logic                   reset_flag_acknowledge,
  output logic                   clear_tag,
  output logic                   length_request,
  output logic [OFFSET_BITS-1:0] length_value
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL        = 12'h004;
  localparam logic [11:0] ADDRESS_MAX_LENGTH     = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR_CODE     = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_OFFSET   = 12'h014;
  localparam logic [11:0] ADDRESS_ERROR_DOCUMENT = 12'h018;
  localparam logic [11:0] ADDRESS_DOCUMENT_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_ERROR_COUNT    = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] ADDRESS_IRQ_STATUS     = 12'h028;

  localparam logic [31:0]            IDENTIFIER     = 32'h4A53_4901;
  localparam logic [OFFSET_BITS-1:0] LENGTH_DEFAULT = '1;

  logic                   snapshot_request_seen;
  logic                   reset_flag_seen;
  logic                   length_acknowledge_seen;

  logic                   address_mapped;
  logic                   address_writable;
  logic [31:0]            read_data;
  logic                   setup_phase;
  logic                   write_strobe;
  logic                   write_control;
  logic                   write_max_length;
  logic                   write_irq_enable;
  logic                   write_irq_status;

  logic [OFFSET_BITS-1:0] max_length_register;
  logic [OFFSET_BITS-1:0] max_length_next;
  logic                   length_pending;
  logic                   length_start;
  logic                   length_busy;

  logic [31:0]            view_document_count;
  logic [31:0]            view_error_count;
  logic [CODE_BITS-1:0]   view_error_code;
  logic [OFFSET_BITS-1:0] view_error_offset;
  logic [31:0]            view_error_document;
  logic                   view_clear_tag;
  logic                   snapshot_capture;

  logic                   error_valid;
  logic                   error_valid_last;
  logic                   clear_busy;
  logic                   clear_start;
  logic                   irq_enable;
  logic                   irq_enable_next;
  logic                   irq_status;
  logic                   irq_status_next;

  // ------------------------------------------------------------------
  // Synchronizers from clk
  // ------------------------------------------------------------------

  jsi_sync u_snapshot_request_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_seen)
  );

  jsi_sync u_reset_flag_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .async_in (reset_flag),
    .sync_out (reset_flag_seen)
  );

  jsi_sync u_length_acknowledge_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .async_in (length_acknowledge),
    .sync_out (length_acknowledge_seen)
  );

  // ------------------------------------------------------------------
  // Status view
  // ------------------------------------------------------------------

  assign clear_busy  = clear_tag != view_clear_tag;
  assign error_valid = (view_error_code != ERROR_NONE) & !clear_busy;
  assign length_busy = length_pending | length_request | length_acknowledge_seen | reset_flag_seen;

  // ------------------------------------------------------------------
  // Address decode and read data
  // ------------------------------------------------------------------

  always_comb begin
    address_mapped   = 1'b1;
    address_writable = 1'b0;
    read_data        = '0;

    case (paddr)
      ADDRESS_ID: begin
        read_data = IDENTIFIER;
      end
      ADDRESS_CONTROL: begin
        address_writable = 1'b1;
      end
      ADDRESS_MAX_LENGTH: begin
        address_writable           = 1'b1;
        read_data[OFFSET_BITS-1:0] = max_length_register;
      end
      ADDRESS_STATUS: begin
        read_data[0] = error_valid;
        read_data[1] = clear_busy;
        read_data[2] = length_busy;
        read_data[3] = reset_flag_seen;
      end
      ADDRESS_ERROR_CODE: begin
        if (error_valid) begin
          read_data[CODE_BITS-1:0] = view_error_code;
        end
      end
      ADDRESS_ERROR_OFFSET: begin
        if (error_valid) begin
          read_data[OFFSET_BITS-1:0] = view_error_offset;
        end
      end
      ADDRESS_ERROR_DOCUMENT: begin
        if (error_valid) begin
          read_data = view_error_document;
        end
      end
      ADDRESS_DOCUMENT_COUNT: begin
        read_data = view_document_count;
      end
      ADDRESS_ERROR_COUNT: begin
        read_data = view_error_count;
      end
      ADDRESS_IRQ_ENABLE: begin
        address_writable = 1'b1;
        read_data[0]     = irq_enable;
      end
      ADDRESS_IRQ_STATUS: begin
        address_writable = 1'b1;
        read_data[0]     = irq_status;
      end
      default: begin
        address_mapped = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // APB handshake
  // ------------------------------------------------------------------

  // pready rises in the cycle after the setup phase, or as soon as the port
  // leaves reset when an access was already waiting.
  assign setup_phase  = psel & !pready;
  assign write_strobe = psel & penable & pready & pwrite & address_mapped & address_writable;

  always_ff @(posedge pclk) begin
    if (apb_port_reset) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= setup_phase;
      pslverr <= setup_phase & (!address_mapped | (pwrite & !address_writable));
      if (setup_phase & !pwrite & address_mapped) begin
        prdata <= read_data;
      end else begin
        prdata <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------------

  assign write_control    = write_strobe & (paddr == ADDRESS_CONTROL) & pstrb[0];
  assign write_max_length = write_strobe & (paddr == ADDRESS_MAX_LENGTH);
  assign write_irq_enable = write_strobe & (paddr == ADDRESS_IRQ_ENABLE) & pstrb[0];
  assign write_irq_status = write_strobe & (paddr == ADDRESS_IRQ_STATUS) & pstrb[0];

  always_comb begin
    max_length_next = max_length_register;
    for (int i = 0; i < OFFSET_BITS / 8; i++) begin
      if (write_max_length & pstrb[i]) begin
        max_length_next[8*i +: 8] = pwdata[8*i +: 8];
      end
    end
  end

  // A clear write while the last one is still open is dropped.
  assign clear_start = write_control & pwdata[0] & !clear_busy;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      max_length_register <= LENGTH_DEFAULT;
      clear_tag           <= 1'b0;
    end else begin
      max_length_register <= max_length_next;
      if (clear_start) begin
        clear_tag <= !clear_tag;
      end
    end
  end

  // ------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------

  // A new error wins over a write-one-to-clear in the same cycle.
  always_comb begin
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    if (write_irq_enable) begin
      irq_enable_next = pwdata[0];
    end
    if (write_irq_status & pwdata[0]) begin
      irq_status_next = 1'b0;
    end
    if (error_valid & !error_valid_last) begin
      irq_status_next = 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_enable       <= 1'b0;
      irq_status       <= 1'b0;
      irq              <= 1'b0;
      error_valid_last <= 1'b0;
    end else begin
      irq_enable       <= irq_enable_next;
      irq_status       <= irq_status_next;
      irq              <= irq_status_next & irq_enable_next;
      error_valid_last <= error_valid;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot receiver
  // ------------------------------------------------------------------

  // While the core reset flag is seen, a request still on its way through
  // the synchronizer is answered without a copy.
  assign snapshot_capture = snapshot_request_seen & !snapshot_acknowledge & !reset_flag_seen;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_acknowledge   <= 1'b0;
      reset_flag_acknowledge <= 1'b0;
      view_document_count    <= '0;
      view_error_count       <= '0;
      view_error_code        <= ERROR_NONE;
      view_error_offset      <= '0;
      view_error_document    <= '0;
      view_clear_tag         <= 1'b0;
    end else begin
      snapshot_acknowledge   <= snapshot_request_seen;
      reset_flag_acknowledge <= reset_flag_seen;
      if (snapshot_capture) begin
        view_document_count <= snapshot_document_count;
        view_error_count    <= snapshot_error_count;
        view_error_code     <= snapshot_error_code;
        view_error_offset   <= snapshot_error_offset;
        view_error_document <= snapshot_error_document;
        view_clear_tag      <= snapshot_clear_tag;
      end
    end
  end

  // ------------------------------------------------------------------
  // Maximum length source
  // ------------------------------------------------------------------

  // A send is also owed after every core reset, because the core falls back
  // to the default length. It starts once the reset flag has been answered.
  // The first send after an APB reset trusts the reset synchronizer outputs,
  // because the core drops its acknowledge within three clk cycles, well
  // inside the pclk cycle that the APB reset lasts at least.
  assign length_start = length_pending & !length_request & !length_acknowledge_seen & !reset_flag_seen;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      length_pending <= 1'b1;
      length_request <= 1'b0;
    end else begin
      if (write_max_length | reset_flag_seen) begin
        length_pending <= 1'b1;
      end else if (length_start) begin
        length_pending <= 1'b0;
      end

      if (length_start) begin
        length_request <= 1'b1;
      end else if (length_acknowledge_seen) begin
        length_request <= 1'b0;
      end
    end
  end

  // Held value, no reset
  always_ff @(posedge pclk) begin
    if (length_start) begin
      length_value <= max_length_register;
    end
  end

endmodule
