BUILD ?= ../build/model
CHECK = sh check.sh $(BUILD)
ONE = PORTS=1 QUOTA_MAX=6

.PHONY: all models spec faults clean

all: models spec faults

# PROPERTIES HOLD
models:
	$(CHECK) credit credit-one pass $(ONE)
	$(CHECK) credit credit-two pass EXCH=1
	$(CHECK) staging staging pass

# SPECIFICATION AS WRITTEN
spec:
	$(CHECK) credit spec-accept 'no held slot left without credit' $(ONE) ACCEPT_HOLD=1
	$(CHECK) credit spec-quota deadlock $(ONE) ALL_CONFIGS=1

# SEEDED FAULTS
faults:
	$(CHECK) credit fault-rearm deadlock $(ONE) FAULT=1
	$(CHECK) credit fault-owed 'credit backed by held slots' $(ONE) FAULT=2
	$(CHECK) credit fault-lrr 'credit backed by held slots' $(ONE) FAULT=3
	$(CHECK) credit fault-quota deadlock $(ONE) FAULT=4
	$(CHECK) credit fault-order 'out of SEQ_CNT order' $(ONE) FAULT=5
	$(CHECK) credit fault-slot 'releases more than it holds' $(ONE) FAULT=6
	$(CHECK) staging fault-forward 'context update lost' FAULT=1
	$(CHECK) staging fault-bypass 'context update lost' FAULT=2

clean:
	rm -rf $(BUILD)
