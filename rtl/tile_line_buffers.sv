// The line buffers hold four rows of exchanged first-stage results with the strip tag of each
// row. Each arriving word is written into the buffer of its row, and the two rows above are read
// at the same column to give the window its new column, so the buffer being written is never
// read in that slot. The stored tag of the centre row, not that of the arriving word, decides
// the padding and whether the centre gives an output.
module tile_line_buffers
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arrival_valid,
  input  logic [127:0] arrival_data,
  input  logic [7:0]   arrival_width,
  input  logic         arrival_left_edge,
  input  logic         arrival_right_edge,
  input  logic         arrival_first_row,
  input  logic         arrival_pad,
  input  logic [7:0]   arrival_column,
  input  logic         read,
  input  logic         advance,
  output logic         shift,
  output logic [127:0] top,
  output logic [127:0] middle,
  output logic [127:0] bottom,
  output logic         zero_top,
  output logic         zero_middle,
  output logic         zero_bottom,
  output logic         produce
);

  localparam int BUFFERS = 4;
  localparam int COLUMNS = 256;

  if (MAX_WIDTH + 2 > COLUMNS) begin : g_width_check
    $fatal(1, "a row of the widest strip does not fit a line buffer");
  end

  logic [1:0]         row_pointer;
  logic [BUFFERS-1:0] row_valid;
  logic [7:0]         row_width [BUFFERS];
  logic [BUFFERS-1:0] row_left_edge;
  logic [BUFFERS-1:0] row_right_edge;
  logic [BUFFERS-1:0] row_first_row;
  logic [BUFFERS-1:0] row_pad;

  logic               new_row;
  logic [1:0]         write_pointer;
  logic [1:0]         centre;
  logic [7:0]         centre_width;
  logic               edge_column;
  logic               centre_output;

  logic               control_valid;
  logic               write_pending;
  logic [1:0]         write_buffer;
  logic [1:0]         top_buffer;
  logic [1:0]         middle_buffer;
  logic [7:0]         column;
  logic               produce_column;
  logic [127:0]       write_word;
  logic [127:0]       read_word [BUFFERS];

  // Row of the arriving word
  assign new_row = arrival_column == 8'd0;
  assign write_pointer = row_pointer + 2'(new_row);
  assign centre = write_pointer - 2'd1;
  assign centre_width = row_width[centre];

  // Padding and output from the centre row's tag
  assign edge_column = (new_row && row_left_edge[centre])
                       || (arrival_column == centre_width + 8'd1 && row_right_edge[centre]);
  assign centre_output = row_valid[centre] && !row_pad[centre] && arrival_column >= 8'd2
                         && {1'b0, arrival_column} <= {1'b0, centre_width} + 9'd1;

  // Row state and column control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pointer <= 2'd0;
      row_valid <= '0;
      control_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= arrival_valid;
      if (arrival_valid) begin
        row_pointer <= write_pointer;
        control_valid <= 1'b1;
        if (new_row) begin
          row_valid[write_pointer] <= 1'b1;
        end
      end else if (shift) begin
        control_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      write_word <= arrival_data;
      column <= arrival_column;
      write_buffer <= write_pointer;
      top_buffer <= write_pointer - 2'd2;
      middle_buffer <= centre;
      zero_top <= edge_column || row_first_row[centre];
      zero_middle <= edge_column;
      zero_bottom <= edge_column || arrival_pad || arrival_first_row;
      produce_column <= centre_output;
      if (new_row) begin
        row_width[write_pointer] <= arrival_width;
        row_left_edge[write_pointer] <= arrival_left_edge;
        row_right_edge[write_pointer] <= arrival_right_edge;
        row_first_row[write_pointer] <= arrival_first_row;
        row_pad[write_pointer] <= arrival_pad;
      end
    end
  end

  // Buffers, one access each per slot
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic         write;
    logic         enable;
    logic [127:0] read_data;

    assign write = write_pending && write_buffer == 2'(buffer);
    assign enable = write || (read && control_valid && (top_buffer == 2'(buffer) || middle_buffer == 2'(buffer)));

    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (column),
      .write_data (write_word),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      read_word[buffer] <= read_data;
    end
  end

  // Window column
  assign shift = advance && control_valid;
  assign top = read_word[top_buffer];
  assign middle = read_word[middle_buffer];
  assign bottom = write_word;
  assign produce = control_valid && produce_column;

endmodule
