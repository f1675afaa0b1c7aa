// ------------------------------------------------------------------
// jsi.sv  Top of the JSON structural indexer
// ------------------------------------------------------------------

module jsi
  import jsi_pkg::*;
#(
  parameter int TAPE_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  jsi_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  jsi_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n     (presetn),
    .test_mode   (test_mode),
    .port_reset  (apb_port_reset),
    .logic_reset (apb_reset)
  );

  // Input stage
  logic         buffer_room;
  logic         stage_valid;
  logic [511:0] stage_data;
  logic         stage_last;
  logic [6:0]   stage_count;
  logic         stage_format;

  jsi_input_stage u_input_stage (
    .clk             (clk),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .buffer_room     (buffer_room),
    .stage_valid     (stage_valid),
    .stage_data      (stage_data),
    .stage_last      (stage_last),
    .stage_count     (stage_count),
    .stage_format    (stage_format)
  );

  // Input buffer
  logic         front_enable;
  logic         buffer_valid;
  logic [511:0] buffer_data;
  logic         buffer_last;
  logic [6:0]   buffer_count;
  logic         buffer_format;

  jsi_input_buffer u_input_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .front_enable  (front_enable),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .stage_last    (stage_last),
    .stage_count   (stage_count),
    .stage_format  (stage_format),
    .buffer_room   (buffer_room),
    .buffer_valid  (buffer_valid),
    .buffer_data   (buffer_data),
    .buffer_last   (buffer_last),
    .buffer_count  (buffer_count),
    .buffer_format (buffer_format)
  );

  // Classifier
  logic         class_valid;
  logic [511:0] class_data;
  logic         class_last;
  logic [6:0]   class_count;
  logic         class_format;
  logic [63:0]  class_quote;
  logic [63:0]  class_backslash;
  logic [63:0]  class_whitespace;
  logic [63:0]  class_operator;
  logic [63:0]  class_control;
  logic [63:0]  class_non_ascii;

  jsi_classifier u_classifier (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .front_enable     (front_enable),
    .buffer_valid     (buffer_valid),
    .buffer_data      (buffer_data),
    .buffer_last      (buffer_last),
    .buffer_count     (buffer_count),
    .buffer_format    (buffer_format),
    .class_valid      (class_valid),
    .class_data       (class_data),
    .class_last       (class_last),
    .class_count      (class_count),
    .class_format     (class_format),
    .class_quote      (class_quote),
    .class_backslash  (class_backslash),
    .class_whitespace (class_whitespace),
    .class_operator   (class_operator),
    .class_control    (class_control),
    .class_non_ascii  (class_non_ascii)
  );

  // Escape unit
  logic         escape_valid;
  logic [511:0] escape_data;
  logic         escape_last;
  logic [6:0]   escape_count;
  logic         escape_format;
  logic [63:0]  escape_backslash;
  logic [63:0]  escape_whitespace;
  logic [63:0]  escape_operator;
  logic [63:0]  escape_control;
  logic [63:0]  escape_non_ascii;
  logic [64:0]  escape_escaped;
  logic [64:0]  escape_quote_parity;
  logic         escape_string_carry;

  jsi_escape u_escape (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .front_enable        (front_enable),
    .class_valid         (class_valid),
    .class_data          (class_data),
    .class_last          (class_last),
    .class_count         (class_count),
    .class_format        (class_format),
    .class_quote         (class_quote),
    .class_backslash     (class_backslash),
    .class_whitespace    (class_whitespace),
    .class_operator      (class_operator),
    .class_control       (class_control),
    .class_non_ascii     (class_non_ascii),
    .escape_valid        (escape_valid),
    .escape_data         (escape_data),
    .escape_last         (escape_last),
    .escape_count        (escape_count),
    .escape_format       (escape_format),
    .escape_backslash    (escape_backslash),
    .escape_whitespace   (escape_whitespace),
    .escape_operator     (escape_operator),
    .escape_control      (escape_control),
    .escape_non_ascii    (escape_non_ascii),
    .escape_escaped      (escape_escaped),
    .escape_quote_parity (escape_quote_parity),
    .escape_string_carry (escape_string_carry)
  );

  // Validator
  logic [OFFSET_BITS-1:0] max_length;
  logic                   word_valid;
  logic [511:0]           word_data;
  logic [63:0]            word_mask;
  logic [23:0]            word_base;
  logic                   word_last;
  logic                   word_error;
  logic [4:0]             word_error_code;
  logic [6:0]             word_error_position;

  jsi_validator u_validator (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .front_enable        (front_enable),
    .max_length          (max_length),
    .escape_valid        (escape_valid),
    .escape_data         (escape_data),
    .escape_last         (escape_last),
    .escape_count        (escape_count),
    .escape_format       (escape_format),
    .escape_backslash    (escape_backslash),
    .escape_whitespace   (escape_whitespace),
    .escape_operator     (escape_operator),
    .escape_control      (escape_control),
    .escape_non_ascii    (escape_non_ascii),
    .escape_escaped      (escape_escaped),
    .escape_quote_parity (escape_quote_parity),
    .escape_string_carry (escape_string_carry),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_mask           (word_mask),
    .word_base           (word_base),
    .word_last           (word_last),
    .word_error          (word_error),
    .word_error_code     (word_error_code),
    .word_error_position (word_error_position)
  );

  // Compactor
  logic                             pass_valid;
  logic                             pass_ready;
  logic [TAPE_LANES-1:0][5:0]       pass_index;
  logic [TAPE_LANES-1:0][2:0]       pass_code;
  logic [4:0]                       pass_count;
  logic [OFFSET_BITS-7:0]           pass_base;
  logic                             pass_final;
  logic                             pass_last;
  logic                             pass_error;
  logic [CODE_BITS-1:0]             pass_error_code;
  logic [OFFSET_BITS-1:0]           pass_error_offset;

  jsi_compactor #(
    .TAPE_LANES (TAPE_LANES)
  ) u_compactor (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_mask           (word_mask),
    .word_base           (word_base),
    .word_last           (word_last),
    .word_error          (word_error),
    .word_error_code     (word_error_code),
    .word_error_position (word_error_position),
    .front_enable        (front_enable),
    .pass_valid          (pass_valid),
    .pass_ready          (pass_ready),
    .pass_index          (pass_index),
    .pass_code           (pass_code),
    .pass_count          (pass_count),
    .pass_base           (pass_base),
    .pass_final          (pass_final),
    .pass_last           (pass_last),
    .pass_error          (pass_error),
    .pass_error_code     (pass_error_code),
    .pass_error_offset   (pass_error_offset)
  );

  // Depth stack
  logic                             entry_valid;
  logic                             entry_ready;
  logic [TAPE_LANES:0][31:0]        entry_data;
  logic [4:0]                       entry_count;
  logic                             entry_end;
  logic                             entry_error;
  logic [CODE_BITS-1:0]             entry_error_code;
  logic [OFFSET_BITS-1:0]           entry_error_offset;

  jsi_depth_stack #(
    .TAPE_LANES (TAPE_LANES)
  ) u_depth_stack (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .pass_index         (pass_index),
    .pass_code          (pass_code),
    .pass_count         (pass_count),
    .pass_base          (pass_base),
    .pass_final         (pass_final),
    .pass_last          (pass_last),
    .pass_error         (pass_error),
    .pass_error_code    (pass_error_code),
    .pass_error_offset  (pass_error_offset),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_data         (entry_data),
    .entry_count        (entry_count),
    .entry_end          (entry_end),
    .entry_error        (entry_error),
    .entry_error_code   (entry_error_code),
    .entry_error_offset (entry_error_offset)
  );

  // Tape packer
  logic                         row_valid;
  logic                         row_ready;
  logic [ROW_ENTRIES*32-1:0]    row_data;
  logic                         row_last;
  logic                         tape_idle;
  logic                         document_done;
  logic                         document_error;
  logic [CODE_BITS-1:0]         document_error_code;
  logic [OFFSET_BITS-1:0]       document_error_offset;

  jsi_tape_packer #(
    .TAPE_LANES (TAPE_LANES)
  ) u_tape_packer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_data         (entry_data),
    .entry_count        (entry_count),
    .entry_end          (entry_end),
    .entry_error        (entry_error),
    .entry_error_code   (entry_error_code),
    .entry_error_offset (entry_error_offset),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_data           (row_data),
    .row_last           (row_last),
    .tape_idle          (tape_idle),
    .document_done      (document_done),
    .document_error     (document_error),
    .error_code         (document_error_code),
    .error_offset       (document_error_offset)
  );

  // Tape buffer
  logic                         beat_valid;
  logic                         beat_ready;
  logic [ROW_ENTRIES*32-1:0]    beat_data;
  logic                         beat_last;

  jsi_tape_buffer u_tape_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_last   (row_last),
    .tape_idle  (tape_idle),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  // Tape output
  jsi_tape_output u_tape_output (
    .clk             (clk),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  // Status, clk domain
  logic                   clear_tag;
  logic                   length_request;
  logic [OFFSET_BITS-1:0] length_value;
  logic                   length_acknowledge;
  logic                   snapshot_request;
  logic                   snapshot_acknowledge;
  logic                   reset_flag;
  logic                   reset_flag_acknowledge;
  logic [31:0]            snapshot_document_count;
  logic [31:0]            snapshot_error_count;
  logic [CODE_BITS-1:0]   snapshot_error_code;
  logic [OFFSET_BITS-1:0] snapshot_error_offset;
  logic [31:0]            snapshot_error_document;
  logic                   snapshot_clear_tag;

  jsi_status u_status (
    .clk                     (clk),
    .core_reset              (core_reset),
    .document_done           (document_done),
    .document_error          (document_error),
    .error_code              (document_error_code),
    .error_offset            (document_error_offset),
    .max_length              (max_length),
    .apb_reset               (apb_reset),
    .clear_tag               (clear_tag),
    .length_request          (length_request),
    .length_value            (length_value),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .reset_flag_acknowledge  (reset_flag_acknowledge),
    .length_acknowledge      (length_acknowledge),
    .snapshot_request        (snapshot_request),
    .reset_flag              (reset_flag),
    .snapshot_document_count (snapshot_document_count),
    .snapshot_error_count    (snapshot_error_count),
    .snapshot_error_code     (snapshot_error_code),
    .snapshot_error_offset   (snapshot_error_offset),
    .snapshot_error_document (snapshot_error_document),
    .snapshot_clear_tag      (snapshot_clear_tag)
  );

  // Registers, pclk domain
  jsi_registers u_registers (
    .pclk                    (pclk),
    .apb_port_reset          (apb_port_reset),
    .apb_reset               (apb_reset),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .paddr                   (paddr),
    .pwdata                  (pwdata),
    .pstrb                   (pstrb),
    .prdata                  (prdata),
    .pready                  (pready),
    .pslverr                 (pslverr),
    .irq                     (irq),
    .snapshot_request        (snapshot_request),
    .reset_flag              (reset_flag),
    .snapshot_document_count (snapshot_document_count),
    .snapshot_error_count    (snapshot_error_count),
    .snapshot_error_code     (snapshot_error_code),
    .snapshot_error_offset   (snapshot_error_offset),
    .snapshot_error_document (snapshot_error_document),
    .snapshot_clear_tag      (snapshot_clear_tag),
    .length_acknowledge      (length_acknowledge),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .reset_flag_acknowledge  (reset_flag_acknowledge),
    .clear_tag               (clear_tag),
    .length_request          (length_request),
    .length_value            (length_value)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
