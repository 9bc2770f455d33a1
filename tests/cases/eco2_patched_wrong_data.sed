/\\u_scoreboard\.ckpt_done\$_SDFF_PP0_ /s/\.D([^)]*)/.D(cpl_valid)/
