# the router writes the abstract and the timing models and times the flat macro for their check
VIEWS_PNR = $(PNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
