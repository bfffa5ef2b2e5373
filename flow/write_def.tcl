# STAGE DATABASE TO DEF
# Sign-off and the picture read DEF, since the database format is not shared between tools.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
