s/\.D(eco2_spare_c07_r1_or2_0_y)/.D(_019386_)/
