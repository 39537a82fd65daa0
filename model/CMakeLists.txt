cmake_minimum_required(VERSION 3.16)
project(rme_model CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
# -O2 everywhere; never -march=native
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

add_library(rme_model STATIC
  src/casefile.cpp
  src/crc.cpp
  src/directory.cpp
  src/download.cpp
  src/link_frame.cpp
  src/mask.cpp
  src/memory.cpp
  src/object.cpp
  src/page.cpp
  src/render.cpp
  src/tile_code.cpp
)
target_include_directories(rme_model PUBLIC include)

add_executable(rme_casegen tools/casegen.cpp tools/cases.cpp)
target_link_libraries(rme_casegen PRIVATE rme_model)

enable_testing()

# test cases: committed ones are regenerated and compared, manifest-only ones are
# expanded at CI size here and at full size by the cases target
set(case_folder ${CMAKE_CURRENT_SOURCE_DIR}/../tests/cases)
set(ci_lines 48)
file(GLOB case_manifests CONFIGURE_DEPENDS ${case_folder}/*/case.txt)
set(full_case_outputs)
foreach(manifest ${case_manifests})
  get_filename_component(folder ${manifest} DIRECTORY)
  get_filename_component(name ${folder} NAME)
  if(EXISTS ${folder}/summary.txt)
    add_test(NAME case_${name}
             COMMAND ${CMAKE_COMMAND} -DCASEGEN=$<TARGET_FILE:rme_casegen> -DMANIFEST=${manifest}
                     -DOUT=${CMAKE_CURRENT_BINARY_DIR}/cases/${name} -DEXPECTED=${folder}
                     -P ${CMAKE_CURRENT_SOURCE_DIR}/tools/check_case.cmake)
  else()
    add_test(NAME case_${name}_ci
             COMMAND ${CMAKE_COMMAND} -DCASEGEN=$<TARGET_FILE:rme_casegen> -DMANIFEST=${manifest}
                     -DOUT=${CMAKE_CURRENT_BINARY_DIR}/cases_ci/${name} -DLINES=${ci_lines}
                     -P ${CMAKE_CURRENT_SOURCE_DIR}/tools/check_case.cmake)
    list(APPEND full_case_outputs ${name})
  endif()
endforeach()
set(full_case_commands)
foreach(name ${full_case_outputs})
  list(APPEND full_case_commands COMMAND rme_casegen --manifest ${case_folder}/${name}/case.txt
       --out ${CMAKE_CURRENT_BINARY_DIR}/cases/${name})
endforeach()
add_custom_target(cases ${full_case_commands} DEPENDS rme_casegen
                  COMMENT "Expanding the full-size test cases")

# Release 1.1 identity: the release commit's model and this one expand every case of
# the release into the same files, byte for byte
set(release_commit 929aae4)
add_test(NAME release_identity
         COMMAND bash ${CMAKE_CURRENT_SOURCE_DIR}/tools/release_identity.sh ${release_commit}
                 $<TARGET_FILE:rme_casegen> ${CMAKE_CURRENT_BINARY_DIR}/release_identity 3)
set_tests_properties(release_identity PROPERTIES TIMEOUT 900)

# unit tests
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests)
  if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt)
    add_subdirectory(tests)
  else()
    file(GLOB test_sources CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/tests/test_*.cpp)
    foreach(source ${test_sources})
      get_filename_component(name ${source} NAME_WE)
      add_executable(${name} ${source})
      target_link_libraries(${name} PRIVATE rme_model)
      add_test(NAME ${name} COMMAND ${name})
    endforeach()
  endif()
endif()
