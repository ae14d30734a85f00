/^    \/\/ TAG TABLE$/,/^    \/\/ PORT REGISTER AND SKID$/{
/^    \/\/ PORT REGISTER AND SKID$/i\
\    // TAG TABLE\
\    // The last four tags sent are consecutive, so tag bits 1:0 index the table.\
\    logic [3:0]      table_valid;\
\    logic [3:0][3:0] table_tag;\
\    logic [3:0][1:0] table_buffer;\
\
\    always_ff @(posedge decoder_clk or negedge dec_rst_n) begin\
\        if (!dec_rst_n) begin\
\            table_valid <= 4'd0;\
\            table_tag <= '0;\
\            table_buffer <= '0;\
\        end else if (symbol_dec_clear_pointer) begin\
\            table_valid <= 4'd0;\
\        end else if (enter_head && entry_last) begin\
\            table_valid[tag[1:0]] <= 1'b1;\
\            table_tag[tag[1:0]] <= tag;\
\            table_buffer[tag[1:0]] <= symbol_storage_buffer[symbol_read_binary[3:0]];\
\        end\
\    end\

/^    \/\/ PORT REGISTER AND SKID$/!d
}
s/^    assign tag_known = |tag_match;$/    assign tag_known = table_valid[extrinsic_input_tag[1:0]] \& (table_tag[extrinsic_input_tag[1:0]] == extrinsic_input_tag);/
s/^    assign tag_buffer = {tag_match\[2\], tag_match\[1\]};$/    assign tag_buffer = table_buffer[extrinsic_input_tag[1:0]];/
