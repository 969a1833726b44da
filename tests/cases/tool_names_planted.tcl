# Planted case of make tool-names-check-fail (written by hand): a stage script's usage line with the
# place-and-route tool's command line, which must be reported (line 3); allowed spellings follow.
#   PATH_STAGE=9_final laypnr -exit -no_init -threads 4 scripts/path_place.tcl
#   PATH_STAGE=9_final $(PNR_CMD) scripts/path_place.tcl
set scenes [lmap scene [sta::scenes] { $scene name }]
