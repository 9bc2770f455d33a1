/^ *- .* + [A-Z]* ( [0-9]* 100440 ) /{/ FILLERxp5_ASAP7_75t_L /!s/_ASAP7_75t_L /_ASAP7_75t_R /}
