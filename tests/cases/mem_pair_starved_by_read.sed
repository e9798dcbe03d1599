/^    end else if (!int_valid || !rd_valid) begin$/s/|| !rd_valid/|| rd_valid/
