0,/^\( *+ ROUTED M[0-9] ( \)\([0-9]\)/s//\19\2/
0,/^\( *- FILLER_\S* \S* + SOURCE DIST + PLACED ( \)\([0-9]\)/s//\11\2/
