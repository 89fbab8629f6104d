# tcp_splice: build entry points
THREADS ?= 8

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/reports.mk
include flow/views.mk
