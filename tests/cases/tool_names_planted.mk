# Planted case of make tool-names-check-fail (written by hand): a timer command in a make include (line 2, reported).
PLANTED_TIMER ?= sta
planted: ; $(STA) -no_init -exit scripts/tdo_budget.tcl
