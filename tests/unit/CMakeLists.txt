find_package(Python3 REQUIRED COMPONENTS Interpreter)

# The engine is looked for where the build puts it even when its target is
# missing, so the engine tests fail by name instead of vanishing.
if(TARGET regate-engine)
  set(regate_engine $<TARGET_FILE:regate-engine>)
else()
  set(regate_engine ${CMAKE_BINARY_DIR}/regate-engine)
endif()

# Engine tests
set(engine_tests
  format_version format_unknown format_truncated row_actions row_actions_moves
  r4_two_roots r5_nest r5_unfixable subtree_wire
  clock_logic far_members tie_test_enable equivalence
  rows_fixed_stuck determinism
  lower_deepest lower_deepest_refused lower_deepest_padded lower_deepest_depths lower_deepest_subtree
  lower_deepest_enables lower_deepest_count mover mover_pulls mover_families mover_held
  evaluate_empty evaluate_group evaluate_foreign evaluate_unknown_family
  area_budget mode_conflict nest_budget padded_shallow whole_edit
  hold_margin mode_power
  derate_example derate_absent derate_launch derate_unfixable derate_refused
  option_invalid evaluate_self evaluate_self_guard mode_deepest mode_area enable_load enable_load_refused
  through_path through_path_sum derate_parting corner_records fails_after port_launch split_register_wire
  drive_limit clone_sites macro_cut offer_setup unfixable_setup harm_underated resize_only fastest_cone)
foreach(test ${engine_tests})
  add_test(NAME engine_${test}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/engine_check.py
      --engine ${regate_engine}
      --cases ${CMAKE_CURRENT_SOURCE_DIR}/cases
      --work ${CMAKE_CURRENT_BINARY_DIR}/engine
      ${test})
  set_tests_properties(engine_${test} PROPERTIES LABELS engine TIMEOUT 600)
endforeach()

# Tool tests
set(tool_command ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/tool_check.py
  --regate ${PROJECT_SOURCE_DIR}/bin/regate
  --case ${PROJECT_SOURCE_DIR}/tests/cases/regate_small
  --work ${CMAKE_CURRENT_BINARY_DIR}/tool)

add_test(NAME tool_place COMMAND ${tool_command} place)
set_tests_properties(tool_place PROPERTIES LABELS tool TIMEOUT 600 FIXTURES_SETUP regate_small_start)

add_test(NAME tool_run COMMAND ${tool_command} run)
set_tests_properties(tool_run PROPERTIES LABELS tool TIMEOUT 1500
  FIXTURES_REQUIRED regate_small_start FIXTURES_SETUP regate_small_run)

foreach(test bad_corner bad_sdc bad_case_analysis bad_activity bad_unplaced bad_illegal bad_gate_cell
    bad_activity_mode bad_activity_twice bad_activity_first bad_hold_margin bad_hold_margin_option
    bad_guard_negative bad_guard_text bad_area_negative bad_clones_negative guard_option r6_locked group_drop
    bad_db_twice bad_out_twice bad_scope_twice bad_tree_buffer_twice bad_rc_twice bad_derate_twice
    bad_cluster_size_twice bad_hold_margin_twice bad_guard_twice bad_hold_margin_and_option bad_option_and_hold_margin
    trial_tree trial_discarded trial_session_lost bad_tree_hook_missing bad_tree_hook_error bad_trial_settings
    bad_trial_dont_use bad_trial_buffer bad_tree_hook_alone export_restored)
  add_test(NAME tool_${test} COMMAND ${tool_command} ${test})
  set_tests_properties(tool_${test} PROPERTIES LABELS tool TIMEOUT 1500 FIXTURES_REQUIRED regate_small_start)
endforeach()

foreach(test r8_joint_rate replay test_enable area_budget port_budget mode_activity corner_latency)
  add_test(NAME tool_${test} COMMAND ${tool_command} ${test})
  set_tests_properties(tool_${test} PROPERTIES LABELS tool TIMEOUT 1500 FIXTURES_REQUIRED regate_small_run)
endforeach()

# Apply stage, with fixed decisions standing in for the engine
set(apply_command ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/tool_check.py
  --regate ${PROJECT_SOURCE_DIR}/bin/regate
  --case ${PROJECT_SOURCE_DIR}/tests/cases/regate_apply
  --work ${CMAKE_CURRENT_BINARY_DIR}/apply)

add_test(NAME tool_apply_place COMMAND ${apply_command} apply_place)
set_tests_properties(tool_apply_place PROPERTIES LABELS tool TIMEOUT 600 FIXTURES_SETUP regate_apply_start)

foreach(test fallback_resize fallback_clone fallback_group blame_gain blame_gain_move blame_harm
    blame_port blame_port_root blame_port_gain blame_port_reference blame_port_reference_root summary_group
    summary_whole resize_abutted)
  add_test(NAME tool_apply_${test} COMMAND ${apply_command} apply_${test})
  set_tests_properties(tool_apply_${test} PROPERTIES LABELS tool TIMEOUT 1500 FIXTURES_REQUIRED regate_apply_start)
endforeach()

# Bad Liberty
add_test(NAME engine_liberty_errors
  COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/liberty_check.py
    --engine ${regate_engine} --work ${CMAKE_CURRENT_BINARY_DIR}/liberty)
set_tests_properties(engine_liberty_errors PROPERTIES LABELS engine TIMEOUT 120)

# SAT solver against enumeration
add_executable(sat_test sat_test.cpp ${PROJECT_SOURCE_DIR}/src/sat.cpp)
target_include_directories(sat_test PRIVATE ${PROJECT_SOURCE_DIR}/src)
add_test(NAME engine_sat COMMAND sat_test)
set_tests_properties(engine_sat PROPERTIES LABELS engine TIMEOUT 120)
