# sizing by leakage
# the limit is kept in the database, so the repairs after the tree and on global routes keep it
set_opt_config -limit_sizing_leakage $::env(SIZING_LEAKAGE_LIMIT)
