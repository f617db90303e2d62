# Team tools and how the flow calls them; the rest of the project names only these variables

SYNTH = gatesyn
PNR = laypnr
EQCHECK = eqcheck
SIM = poppy

# Open tools for pictures and checks of the layout
OPENROAD = openroad
FLOW_HOME ?= /opt/orfs/flow

# Thread counts are pinned so that runs repeat
PNR_THREADS = 8
SYNTH_THREADS = 8

PNR_RUN = $(PNR) -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION = $(PNR) -version
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit

# Open tools for the GDS, its picture and sign-off
KLAYOUT = klayout
KLAYOUT_RUN = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz
SIGNOFF = signoff
