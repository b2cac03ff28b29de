here := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
run := $(here)/run_model.sh

messages_volumes := volume_count=2 slice_count=1 draw_count=3 begin_limit=5
messages_slices := volume_count=1 slice_count=2 draw_count=3 begin_limit=3
messages_table := volume_count=2 slice_count=2 draw_count=3 begin_limit=2
messages_reuse := volume_count=2 slice_count=2 draw_count=2 begin_limit=5

.PHONY: model model-seeds messages-volumes messages-slices messages-table messages-reuse pipeline

model: messages-volumes messages-slices messages-table messages-reuse pipeline

messages-volumes:
	$(run) messages_volumes ocu_messages stuck $(messages_volumes)

messages-slices:
	$(run) messages_slices ocu_messages stuck $(messages_slices)

messages-table:
	$(run) messages_table ocu_messages stuck $(messages_table)

messages-reuse:
	$(run) messages_reuse ocu_messages stuck $(messages_reuse)

pipeline:
	$(run) pipeline ocu_pipeline off

# every seed must make its model fail on the named property
model-seeds:
	$(run) seed_replay_counted ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_replay_counted.patch "expect=query sum differs from the samples of its draws"
	$(run) seed_open_query_ignored ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_open_query_ignored.patch "expect=query result while a draw inside the query is held"
	$(run) seed_release_by_volume ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_release_by_volume.patch "expect=a held draw is in the table, on fe_ or released on qr_"
	$(run) seed_no_count_reply ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_no_count_reply.patch "expect=deadlock"
	$(run) seed_retire_ignores_fe ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_retire_ignores_fe.patch "expect=speculative cull after the zero result of its query"
	$(run) seed_retire_ignores_replays ocu_messages stuck $(messages_volumes) seed=../../tests/cases/murphi_seeds/messages_retire_ignores_replays.patch "expect=no draw is culled for good whose query retired nonzero"
	$(run) seed_no_retire_result ocu_pipeline off seed=../../tests/cases/murphi_seeds/pipeline_no_retire_result.patch "expect=no table entry is tagged with a retired query"
	$(run) seed_search_includes_popped ocu_pipeline off seed=../../tests/cases/murphi_seeds/pipeline_search_includes_popped.patch "expect=no table entry is tagged with a retired query"
	$(run) seed_open_count_in_d3 ocu_pipeline off seed=../../tests/cases/murphi_seeds/pipeline_open_count_in_d3.patch "expect=draw inside an open query culled speculatively"
	$(run) seed_commit_ignores_d3 ocu_pipeline off seed=../../tests/cases/murphi_seeds/pipeline_commit_ignores_d3.patch "expect=retire while fe_ holds a message with its sequence number"
