# Implementation flows of both levels, run from the project's root

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

include flow/tile/tile.mk
-include flow/top/top.mk
