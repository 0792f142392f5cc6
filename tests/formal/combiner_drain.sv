    // every issued word is in the read pipeline or counted, and the pipeline empties through the header states
    wire [3:0] in_flight = {3'd0, |rd_en} + arrive[0] + arrive[1] + arrive[2] + arrive[3] + arrive[4] + pair_valid + hard_valid;

    always @* begin
        assert (issue_word == byte_index + {5'd0, in_flight});
        assert (issue_word <= 9'd256);
        assert (words_total <= 9'd256);
        assert (state <= FINISH);
        assert (state != HEAD0 || (rd_en == 4'd0 && arrive[1:0] == 2'd0));
        assert (state != HEAD1 || (rd_en == 4'd0 && arrive[2:0] == 3'd0));
        assert (state != HEAD2 || (rd_en == 4'd0 && arrive[3:0] == 4'd0));
        assert (state != FINISH || (rd_en == 4'd0 && arrive == 5'd0));
        assert (state != IDLE || (rd_en == 4'd0 && arrive == 5'd0 && !pair_valid));
        assert (state != TAKEN || (rd_en == 4'd0 && arrive == 5'd0 && !pair_valid && !hard_valid));
    end
