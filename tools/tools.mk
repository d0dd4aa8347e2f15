SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
