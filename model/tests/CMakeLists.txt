# Model unit tests
set(model_test_areas
    crc
    tile_code
    corrupt_tile
    corrupt_page
    encoder
    object_layout
    merge
    page_builder
    link_frame
    spoil
    download
    host
    last_band
    knockout_groups
    admission_order
)

foreach(area ${model_test_areas})
    add_executable(model_test_${area} test_${area}.cpp)
    target_include_directories(model_test_${area} PRIVATE ${CMAKE_CURRENT_SOURCE_DIR})
    target_link_libraries(model_test_${area} PRIVATE rme_model)
    target_compile_features(model_test_${area} PRIVATE cxx_std_17)
    target_compile_options(model_test_${area} PRIVATE -Wall -Wextra)
    add_test(NAME model_${area} COMMAND model_test_${area})
    set_tests_properties(model_${area} PROPERTIES TIMEOUT 60)
endforeach()

# The case generator's last_band kind is tested with the generator's own sources
target_sources(model_test_last_band PRIVATE ${CMAKE_CURRENT_SOURCE_DIR}/../tools/cases.cpp)
