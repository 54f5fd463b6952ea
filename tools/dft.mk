# ----------------------------------------------------------------------------
# dft.mk : simulator command of the scan shift check
# ----------------------------------------------------------------------------

# Four states with the kit's functional cell models and no cell timing
DFT_SIMULATOR = poppy sim --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4
