# Layout steps run on laypnr, which takes OpenROAD's command line and Tcl.
export OPENROAD_EXE = /usr/local/bin/laypnr
