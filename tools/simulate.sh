#!/bin/sh
# usage: simulate.sh TOP THREADS FILE...
top=$1
threads=$2
shift 2
exec poppy sim --top "$top" --threads "$threads" -nospecify "$@"
