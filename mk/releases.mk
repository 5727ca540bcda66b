# Earlier releases, each built from its own commit in a folder of its own, included by the top Makefile

# Release 1.0 is the layout of commit ec576a1. Release 1.1 is the saturation-status ECO on that routed
# database, and its commit 6cdca9a builds both: release 1.0's layout (make final) and the ECO (make
# eco1-layout). Release 1.2 is a new layout of the same function from commit 84a0d3a, and release 1.3 a new
# layout of release 1.2's sources from commit e453799. This checkout is checked against release 1.0's abstract.
RELEASE_1.0_COMMIT := ec576a10194cb5c60bd06c7f7daf9f3fda77406e
RELEASE_1.1_COMMIT := 6cdca9a223c5e7f3f134dc5ff2eb5167a48d42ef
RELEASE_1.2_COMMIT := 84a0d3a7dd6d01ae2bf56f8b679a628689e9488c
RELEASE_1.2_DEF_SHA256 := 50e81e0b3a92ffac817c7ee724d7d6109034d9fd001156b8ee4e6c9e595131d4
RELEASE_1.3_COMMIT := e4537996e3b2ac5166e39402d4cc513da6c1f814
RELEASE_1.3_DEF_SHA256 := ccc041766c68a85b8b5604bba7ba91d1a5befb1f1d96415258b411022bda1fc5
RELEASES := build/release

# files that this release reads from the earlier ones
RELEASE_1.1_TREE := $(RELEASES)/1.1
RELEASE_1.0_LEF := $(RELEASE_1.1_TREE)/build/handoff/1.0/fde_slice.lef
RELEASE_1.1_NETLIST := $(RELEASE_1.1_TREE)/build/eco1/layout/final/fde_slice.v
RELEASE_1.1_DEF := $(RELEASE_1.1_TREE)/build/eco1/layout/final/fde_slice.def
RELEASE_1.2_TREE := $(RELEASES)/1.2
RELEASE_1.2_NETLIST := $(RELEASE_1.2_TREE)/build/flow/final/fde_slice.v
RELEASE_1.2_DEF := $(RELEASE_1.2_TREE)/build/flow/final/fde_slice.def
RELEASE_1.3_TREE := $(RELEASES)/1.3
RELEASE_1.3_DEF := $(RELEASE_1.3_TREE)/build/flow/final/fde_slice.def

.PHONY: release-1.0-tree release-1.1-tree release-1.2-tree release-1.3-tree earlier-releases

# A release's tree is the commit's files as committed, without its history.
release-1.0-tree release-1.1-tree release-1.2-tree release-1.3-tree: release-%-tree: $(RELEASES)/%/Makefile

$(RELEASES)/1.0/Makefile $(RELEASES)/1.1/Makefile $(RELEASES)/1.2/Makefile $(RELEASES)/1.3/Makefile: \
  $(RELEASES)/%/Makefile:
	rm -rf $(RELEASES)/$*
	mkdir -p $(RELEASES)/$*
	git archive $(RELEASE_$*_COMMIT) | tar -x -C $(RELEASES)/$*

# Release 1.1's tree builds release 1.0's layout and hand-off views, then the ECO. Each make inside it keeps
# its own stamps, so a second call rebuilds nothing. Its steps must run one after another (-j1): run beside
# each other, the ECO's synthesis and the layout steps trip over the flow's shared results.
earlier-releases: $(RELEASES)/1.1/Makefile $(RELEASES)/1.2/Makefile $(RELEASES)/1.3/Makefile
	$(MAKE) -j1 --no-print-directory -C $(RELEASE_1.1_TREE) FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS) \
	  final eco1-layout
	$(MAKE) -j1 --no-print-directory -C $(RELEASE_1.1_TREE) FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS) \
	  build/handoff/1.0/fde_slice.lef RELEASE=1.0
	sha256sum $(RELEASE_1.1_TREE)/build/flow/final/fde_slice.def $(RELEASE_1.1_DEF)
	$(MAKE) -j1 --no-print-directory -C $(RELEASE_1.2_TREE) FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS) final
	@if echo "$(RELEASE_1.2_DEF_SHA256)  $(RELEASE_1.2_DEF)" | sha256sum --check --quiet; then \
	  echo "release 1.2: PASS, its layout rebuilt byte for byte"; \
	else echo "release 1.2: FAIL, $(RELEASE_1.2_DEF) differs from the released layout"; exit 1; fi
	$(MAKE) -j1 --no-print-directory -C $(RELEASE_1.3_TREE) FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS) final
	@if echo "$(RELEASE_1.3_DEF_SHA256)  $(RELEASE_1.3_DEF)" | sha256sum --check --quiet; then \
	  echo "release 1.3: PASS, its layout rebuilt byte for byte"; \
	else echo "release 1.3: FAIL, $(RELEASE_1.3_DEF) differs from the released layout"; exit 1; fi

$(RELEASE_1.0_LEF) $(RELEASE_1.1_NETLIST) $(RELEASE_1.2_NETLIST): earlier-releases
