# place and route: laypnr runs the OpenROAD-flow-scripts stages in place of openroad
export OPENROAD_EXE = /usr/local/bin/laypnr

# laypnr's repair buffers nets against crosstalk, which no limit of this block asks for
export PNR_AIM_PARTS = -noise_cures 0
