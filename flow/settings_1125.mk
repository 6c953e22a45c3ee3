# THE 1.125 GHZ GRADE
# Settings that differ from flow/settings.mk, which supplies the rest. The
# grade reads its own constraints and takes release 1.2's pins.
export SDC_DIR := constraints/1125
export PIN_LEF := abstract/qujing_slh.lef
