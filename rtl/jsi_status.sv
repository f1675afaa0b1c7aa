// ------------------------------------------------------------------
// jsi_status.sv  Core counters, first error and snapshot source
// ------------------------------------------------------------------

module jsi_status
  import jsi_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // Packer
  input  logic                   document_done,
  input  logic                   document_error,
  input  logic [CODE_BITS-1:0]   error_code,
  input  logic [OFFSET_BITS-1:0] error_offset,

  // Validator
  output logic [OFFSET_BITS-1:0] max_length,

  // Register block, pclk domain
  input  logic                   apb_reset,
  input  logic                   clear_tag,
  input  logic                   length_request,
  input  logic [OFFSET_BITS-1:0] length_value,
  input  logic                   snapshot_acknowledge,
  input  logic                   reset_flag_acknowledge,
  output logic                   length_acknowledge,
  output logic                   snapshot_request,
  output logic                   reset_flag,
  output logic [31:0]            snapshot_document_count,
  output logic [31:0]            snapshot_error_count,
  output logic [CODE_BITS-1:0]   snapshot_error_code,
  output logic [OFFSET_BITS-1:0] snapshot_error_offset,
  output logic [31:0]            snapshot_error_document,
  output logic                   snapshot_clear_tag
);

  localparam logic [OFFSET_BITS-1:0] LENGTH_DEFAULT = '1;

  logic                   apb_reset_seen;
  logic                   clear_tag_seen;
  logic                   length_request_seen;
  logic                   snapshot_acknowledge_seen;
  logic                   reset_flag_acknowledge_seen;

  logic [31:0]            document_count;
  logic [31:0]            error_count;
  logic [CODE_BITS-1:0]   first_code;
  logic [OFFSET_BITS-1:0] first_offset;
  logic [31:0]            first_document;
  logic                   core_tag;
  logic                   clear_now;
  logic                   first_held;
  logic                   first_capture;

  logic                   flag_waiting_low;
  logic                   snapshot_load;
  logic                   length_capture;

  // ------------------------------------------------------------------
  // Synchronizers from pclk
  // ------------------------------------------------------------------

  jsi_sync u_apb_reset_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (apb_reset),
    .sync_out (apb_reset_seen)
  );

  jsi_sync u_clear_tag_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (clear_tag),
    .sync_out (clear_tag_seen)
  );

  jsi_sync u_length_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (length_request),
    .sync_out (length_request_seen)
  );

  jsi_sync u_snapshot_acknowledge_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_seen)
  );

  jsi_sync u_reset_flag_acknowledge_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (reset_flag_acknowledge),
    .sync_out (reset_flag_acknowledge_seen)
  );

  // ------------------------------------------------------------------
  // Counters and first error
  // ------------------------------------------------------------------

  // An APB reset clears the first error as a clear write does, because the
  // APB side restarts its tag at zero and must not see an older error again.
  // After a core reset the tag copy restarts at zero and can take one clear
  // that the APB side never wrote. It finds no error, because no document
  // completes within the few cycles that the synchronizer needs.
  assign clear_now     = (clear_tag_seen != core_tag) | apb_reset_seen;
  assign first_held    = (first_code != ERROR_NONE) & !clear_now;
  assign first_capture = document_done & document_error & !first_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      document_count <= '0;
      error_count    <= '0;
      first_code     <= ERROR_NONE;
      core_tag       <= 1'b0;
    end else begin
      if (document_done) begin
        document_count <= document_count + 32'd1;
      end
      if (document_done & document_error) begin
        error_count <= error_count + 32'd1;
      end

      if (first_capture) begin
        first_code <= error_code;
      end else if (clear_now) begin
        first_code <= ERROR_NONE;
      end

      // Held at the APB tag's reset value while the APB reset is seen, since
      // the tag and the reset reach this side through separate synchronizers
      core_tag <= apb_reset_seen ? 1'b0 : clear_tag_seen;
    end
  end

  // Error position, qualified by first_code
  always_ff @(posedge clk) begin
    if (first_capture) begin
      first_offset   <= error_offset;
      first_document <= document_count;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot source
  // ------------------------------------------------------------------

  // Every core reset raises the reset flag. Until the APB side has answered
  // it and its acknowledge has been seen low again, no request is opened and
  // the snapshot registers hold, so a copy in flight is never torn.
  assign snapshot_load = !snapshot_request
                       & !snapshot_acknowledge_seen
                       & !reset_flag
                       & !flag_waiting_low
                       & !apb_reset_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_flag       <= 1'b1;
      flag_waiting_low <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (reset_flag & reset_flag_acknowledge_seen) begin
        reset_flag       <= 1'b0;
        flag_waiting_low <= 1'b1;
      end else if (!reset_flag_acknowledge_seen) begin
        flag_waiting_low <= 1'b0;
      end

      // A request is withdrawn while the APB side is seen in reset, so no
      // record loaded before the clear reaches the freshly reset view.
      if (snapshot_acknowledge_seen | apb_reset_seen) begin
        snapshot_request <= 1'b0;
      end else if (snapshot_load) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // Snapshot data, no reset
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_document_count <= document_count;
      snapshot_error_count    <= error_count;
      snapshot_error_code     <= first_code;
      snapshot_error_offset   <= first_offset;
      snapshot_error_document <= first_document;
      snapshot_clear_tag      <= core_tag;
    end
  end

  // ------------------------------------------------------------------
  // Maximum length receiver
  // ------------------------------------------------------------------

  assign length_capture = length_request_seen & !length_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      max_length         <= LENGTH_DEFAULT;
      length_acknowledge <= 1'b0;
    end else begin
      if (length_capture) begin
        max_length <= length_value;
      end
      length_acknowledge <= length_request_seen;
    end
  end

endmodule
