# ----------------------------------------------------------------------------
# pnr.mk : place-and-route tool for the layout stages
# ----------------------------------------------------------------------------

# laypnr takes OpenROAD's command line and Tcl. Each stage is one script
# under flow/, run in a fresh session that reads the previous stage's database.
PNR_THREADS ?= 4
PNR         := laypnr -exit -no_splash -threads $(PNR_THREADS)

# pnr_run SCRIPT LOG
pnr_run = $(PNR) -log $(2) $(1)
