/^ *- cpl_id\[3\] + NET/,/;/s/( 250877 118668 )/( 250877 118716 )/
/^ *- flush_tdata\[17\] + NET/,/;/s/LAYER M4 /LAYER M6 /
s/^\( *- \)reg_irq + NET reg_irq /\1reg_irq_renamed + NET reg_irq /
