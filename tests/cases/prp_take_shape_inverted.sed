/^                  || ((exp_page > 7'd2) && !err_shape && /s/&& !err_shape &&/\&\& err_shape \&\&/
