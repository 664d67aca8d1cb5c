# simulator command of the project's own checks, which fill in {files} and {top}
SIMULATE = poppy sim -nospecify --threads $(THREADS) --seed 1 -f {files} --top {top}
