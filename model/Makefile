BUILD ?= ../build/model
CHECK = sh check.sh $(BUILD)
ONE = PORTS=1 QUOTA_MAX=6

.PHONY: all models spec rules faults clean

all: models spec rules faults

# PROPERTIES HOLD
models:
	$(CHECK) credit credit-one pass $(ONE)
	$(CHECK) credit credit-two pass EXCH=1
	$(CHECK) staging staging pass
	$(CHECK) transmit transmit pass
	$(CHECK) transmit transmit-wide pass REQUESTS=2 LR_MAX=2 BB_MAX=3 CHAN=5

# SPECIFICATION AS WRITTEN
spec:
	$(CHECK) credit spec-accept 'no held slot left without credit' $(ONE) ACCEPT_HOLD=1
	$(CHECK) credit spec-quota deadlock $(ONE) ALL_CONFIGS=1
	$(CHECK) transmit spec-keep 'started frame keeps its credit' KEEP_RULE=0
	$(CHECK) transmit spec-login 'credit matches frames outstanding' LOGIN_RULE=0

# REJECTED RULES
rules:
	$(CHECK) transmit login-kept 'credit matches frames outstanding' LOGIN_RULE=2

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
	$(CHECK) transmit fault-spare 'started frame keeps its credit' FAULT=1
	$(CHECK) transmit fault-answer 'credit matches frames outstanding' FAULT=2
	$(CHECK) transmit fault-mask 'started frame keeps its credit' FAULT=3

clean:
	rm -rf $(BUILD)
